# Functional ECOs on a level's released routed layout. ECO=NAME takes the patch eco/NAME/NAME.patch,
# applies it to a copy of the frozen sources (rtl, tb, tests) in build/NAME-src, synthesizes the
# patched RTL with the released synthesis script and carries the change into the level's routed
# database, built by the frozen tree, in scripted stages of their own.

ECO ?=
ifneq ($(ECO),)
ECO_DIR := eco/$(ECO)
ECO_PATCH := $(ECO_DIR)/$(ECO).patch
ECO_SRC := build/$(ECO)-src
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SOURCES := $(shell find rtl tb tests -type f | sort)
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)

.PHONY: eco-source

eco-source: $(ECO_SRC)/patched.sha

# The patched copy, made again whenever the patch or a frozen source changes
$(ECO_SRC)/inputs.sha: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call stamp)

$(ECO_SRC)/patched.sha: $(ECO_SRC)/inputs.sha
	@echo "Copy of the frozen sources with $(ECO_PATCH) into $(ECO_SRC)"
	@find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	@cp -r rtl tb tests $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@cd $(ECO_SRC) && find rtl tb tests -type f | sort | xargs sha256sum > patched.sha

$(ECO_RTL_FILES): $(ECO_SRC)/patched.sha
endif
