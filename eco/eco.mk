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

# Synthesis of the patched RTL with the released script and settings
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/patched.sha $(SDC_FILES) tools/synth.tcl $(LIB_FILES) FORCE
	$(call stamp,$(SYNTH_TOP) $(SYNTH_PARAMETERS) $(RTL_DEFINES))

$(ECO_NETLIST): export RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	$(run_synthesis)

# Layout stages on the level's routed database, each saving its own
export ECO_PREFIX := $(ECO)
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_ROUTE_DIR := $(ECO_BUILD)/route
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_SCRIPTS := eco/flow/cone_patch.py eco/flow/patch.tcl tools/eco/patch.sh tools/eco/differences.py \
               tools/equivalence_netlist.tcl tools/equivalence/layout.yaml

.PHONY: eco-patch eco-place eco-route eco-layout eco-gds
eco-patch: $(ECO_PATCH_DIR)/1_patch.odb
eco-place: $(ECO_BUILD)/3_place.odb
eco-route: $(ECO_BUILD)/5_repair.odb
eco-layout: $(ECO_ROUTE_DIR)/6_route.odb
eco-gds: $(ECO_FINAL_DIR)/$(DESIGN).gds $(ECO_FINAL_DIR)/$(DESIGN).odb

# Copy the changed registers' cones into the routed database, swept and proved against the new
# synthesis
$(ECO_PATCH_DIR)/inputs.sha: $(ROUTE_DIR)/6_route.odb $(ECO_NETLIST) $(ECO_SCRIPTS) FORCE
	$(call stamp,$(ECO))

$(ECO_PATCH_DIR)/1_patch.odb: $(ECO_PATCH_DIR)/inputs.sha
	$(call run_eco_patch,$(ECO_PATCH_DIR),$(ROUTE_DIR)/6_route.odb,$(ROUTE_DIR)/$(DESIGN).v,$(ROUTE_DIR)/$(DESIGN).def,$(ECO_NETLIST),$(ECO))

# Take out fill and decaps
$(ECO_BUILD)/2_unfill.sha: $(ECO_PATCH_DIR)/1_patch.odb eco/flow/unfill.tcl FORCE
	$(call stamp)

$(ECO_BUILD)/2_unfill.odb: export ECO_IN_DB = $(ECO_PATCH_DIR)/1_patch.odb
$(ECO_BUILD)/2_unfill.odb: export ECO_OUT_DB = $@
$(ECO_BUILD)/2_unfill.odb: $(ECO_BUILD)/2_unfill.sha
	$(call run_layout,eco/flow/unfill.tcl,$(ECO_BUILD)/2_unfill.log)

# Place the new cells and the spare groups with every start cell locked
$(ECO_BUILD)/3_place.sha: $(ECO_BUILD)/2_unfill.odb eco/flow/place.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(ECO_BUILD)/3_place.odb: export ECO_IN_DB = $(ECO_BUILD)/2_unfill.odb
$(ECO_BUILD)/3_place.odb: export ECO_OUT_DB = $@
$(ECO_BUILD)/3_place.odb: export ECO_SPARES = $(ECO_BUILD)/spares.csv
$(ECO_BUILD)/3_place.odb: $(ECO_BUILD)/3_place.sha
	$(call run_layout,eco/flow/place.tcl,$(ECO_BUILD)/3_place.log)

# Route the changed nets again
$(ECO_BUILD)/4_route.sha: $(ECO_BUILD)/3_place.odb eco/flow/route.tcl flow/modes.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(ECO_BUILD)/4_route.odb: export ECO_IN_DB = $(ECO_BUILD)/3_place.odb
$(ECO_BUILD)/4_route.odb: export ECO_OUT_DB = $@
$(ECO_BUILD)/4_route.odb: export ECO_OUT_DIR = $(ECO_BUILD)
$(ECO_BUILD)/4_route.odb: export ECO_NETS = $(ECO_PATCH_DIR)/nets.txt
$(ECO_BUILD)/4_route.odb: $(ECO_BUILD)/4_route.sha
	$(call run_layout,eco/flow/route.tcl,$(ECO_BUILD)/4_route.log)

# Check the rewired endpoints, and mend hold there
$(ECO_BUILD)/5_repair.sha: $(ECO_BUILD)/4_route.odb eco/flow/repair.tcl flow/modes.tcl $(SDC_FILES) $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(ECO_BUILD)/5_repair.odb: export ECO_IN_DB = $(ECO_BUILD)/4_route.odb
$(ECO_BUILD)/5_repair.odb: export ECO_OUT_DB = $@
$(ECO_BUILD)/5_repair.odb: export ECO_CHANGED = $(ECO_PATCH_DIR)/rewired.txt
$(ECO_BUILD)/5_repair.odb: $(ECO_BUILD)/5_repair.sha
	$(call run_layout,eco/flow/repair.tcl,$(ECO_BUILD)/5_repair.log)

# Decaps and fill back in. The result takes the level's names for a routed layout, so that the
# level's own checks and hand-off views read it.
$(ECO_ROUTE_DIR)/6_route.sha: $(ECO_BUILD)/5_repair.odb eco/flow/fill.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(ECO_ROUTE_DIR)/6_route.odb: export ECO_IN_DB = $(ECO_BUILD)/5_repair.odb
$(ECO_ROUTE_DIR)/6_route.odb: export ECO_OUT_DB = $@
$(ECO_ROUTE_DIR)/6_route.odb: export ECO_OUT_DIR = $(ECO_ROUTE_DIR)
$(ECO_ROUTE_DIR)/6_route.odb: export ECO_OUT_DEF = $(ECO_ROUTE_DIR)/$(DESIGN).def
$(ECO_ROUTE_DIR)/6_route.odb: export ECO_OUT_NETLIST = $(ECO_ROUTE_DIR)/$(DESIGN).v
$(ECO_ROUTE_DIR)/6_route.odb: $(ECO_ROUTE_DIR)/6_route.sha
	$(call run_layout,eco/flow/fill.tcl,$(ECO_ROUTE_DIR)/6_fill.log)

$(ECO_ROUTE_DIR)/$(DESIGN).def $(ECO_ROUTE_DIR)/$(DESIGN).v: $(ECO_ROUTE_DIR)/6_route.odb
	@test -f $@

# GDS and the sign-off database, as for the level
$(ECO_FINAL_DIR)/merged.gds: $(ECO_ROUTE_DIR)/$(DESIGN).def flow/gds.py
	@echo "Stream $< into $@"
	@mkdir -p $(@D)
	@rm -f $@
	klayout -b -rd step=merge -rd def_file=$< -rd output=$@ -r flow/gds.py > $(@D)/merge.log 2>&1
	@test -f $@ || (tail -20 $(@D)/merge.log; false)

$(ECO_FINAL_DIR)/sealed.gds: $(ECO_FINAL_DIR)/merged.gds $(ECO_ROUTE_DIR)/$(DESIGN).def
	@echo "Seal ring around $<"
	@rm -f $@
	width=$$(awk '/^DIEAREA/ {print ($$8 - $$4) / 1000; exit}' $(ECO_ROUTE_DIR)/$(DESIGN).def); \
	height=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(ECO_ROUTE_DIR)/$(DESIGN).def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$width -rd height=$$height -rd input=$< -rd output=$@ > $(@D)/sealring.log 2>&1
	@test -f $@ || (tail -20 $(@D)/sealring.log; false)

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_FINAL_DIR)/sealed.gds flow/gds.py
	@echo "Fill $< into $@"
	@rm -f $@
	klayout -b -rd step=fill -rd source=$< -rd output=$@ -r flow/gds.py > $(@D)/fill.log 2>&1
	@test -f $@ || (tail -20 $(@D)/fill.log; false)

$(ECO_FINAL_DIR)/$(DESIGN).odb: $(ECO_ROUTE_DIR)/$(DESIGN).def flow/export.tcl
	@echo "Database $@"
	@mkdir -p $(@D)
	EXPORT_DEF=$< EXPORT_DB=$@ openroad -no_init -no_splash -exit flow/export.tcl > $(@D)/export.log 2>&1 \
	  || (tail -20 $(@D)/export.log; false)
# Frozen table of the sign-off configuration, from the patch report; the committed table must
# equal the one that the build gives
ECO_FROZEN_TABLE := signoff/$(LEVEL)-$(ECO).frozen.toml

.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_PATCH_DIR)/1_patch.odb
	$(PYTHON) eco/flow/frozen_table.py $(ECO_PATCH_DIR)/patch.json --start $(FINAL_DIR)/$(DESIGN).odb \
	  --name $(LEVEL)-$(ECO) --output $(ECO_BUILD)/frozen.toml
	diff -q $(ECO_BUILD)/frozen.toml $(ECO_FROZEN_TABLE) || (echo "FAIL $(ECO_FROZEN_TABLE) differs from the build's"; false)

# Sign-off of the ECO's layout against its own configuration, then the level's own checks and
# hand-off views on it. The checks run in a make of their own whose build folder is the ECO's,
# on the patched sources, with the ECO's layout files marked as made.
ECO_LAYOUT_FILES := $(ECO_ROUTE_DIR)/6_route.odb $(ECO_ROUTE_DIR)/$(DESIGN).def $(ECO_ROUTE_DIR)/$(DESIGN).v \
                    $(ECO_FINAL_DIR)/$(DESIGN).odb $(ECO_FINAL_DIR)/$(DESIGN).gds
ECO_CHECKS = ECO= LEVEL=$(LEVEL) BUILD=$(ECO_BUILD) $(ECO_LAYOUT_FILES:%=-o %) \
             CHECK_DB=$(ECO_ROUTE_DIR)/6_route.odb FINAL_NETLIST=$(ECO_ROUTE_DIR)/$(DESIGN).v \
             RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILE=$(ECO_SRC)/tb/petunia_tb.sv \
             XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv IDLE_BENCH=$(ECO_SRC)/tests/power/idle_tb.sv

.PHONY: eco-checks eco-clock-report eco-views
signoff: eco-gds $(FINAL_DIR)/$(DESIGN).odb eco-frozen-table
	signoff run signoff/$(LEVEL)-$(ECO).toml --out $(ECO_BUILD)/signoff/$(LEVEL) $(SIGNOFF_ARGS)
	$(MAKE) eco-checks
	$(MAKE) eco-views

eco-checks: eco-gds
	$(MAKE) $(ECO_CHECKS) pad-order scan-shift-sim bist-netlist-sim xcheck ir-em idle-power

eco-views: eco-gds
	$(MAKE) $(ECO_CHECKS) views

eco-clock-report: eco-gds
	$(MAKE) $(ECO_CHECKS) clock-report
endif
