# Slits in the supply spokes, a metal-only stage on the top metals of the routed layout, included
# by the Makefile when ECO=slits (the default)
#
# The stage starts at the level's final database and writes its database, DEF, GDS (streamed,
# sealed and filled as the final one) and the routed netlist, which it leaves as it is, into a
# folder of its own. The sign-off, the power analysis, the clock report and
# the hand-off views of the released state read that folder. The ECO runs in OpenROAD, which
# wrote the released database for the sign-off and writes the ECO's in the same form; the
# router's own tool reads only its newer database schema (tools/README.rst).

ifdef SLITS_DIR

.PHONY: slits slits-picture

slits: $(SLITS_DIR)/$(DESIGN).gds $(SLITS_DIR)/$(DESIGN).odb $(SLITS_DIR)/$(DESIGN).v $(SLITS_DIR)/compare.txt

$(SLITS_DIR)/slits.sha: $(FINAL_DIR)/$(DESIGN).odb eco/slits/slits.tcl FORCE
	$(call stamp)

$(SLITS_DIR)/$(DESIGN).odb: export SLITS_DB_IN = $(FINAL_DIR)/$(DESIGN).odb
$(SLITS_DIR)/$(DESIGN).odb: export SLITS_DB = $(SLITS_DIR)/$(DESIGN).odb
$(SLITS_DIR)/$(DESIGN).odb: export SLITS_DEF = $(SLITS_DIR)/$(DESIGN).def
$(SLITS_DIR)/$(DESIGN).odb: export SLITS_REPORT = $(SLITS_DIR)/slits.txt
$(SLITS_DIR)/$(DESIGN).odb: export SLITS_SHAPES = $(SLITS_DIR)/shapes.csv
$(SLITS_DIR)/$(DESIGN).odb: $(SLITS_DIR)/slits.sha
	@echo "Slits in the supply spokes of $(SLITS_DB_IN)"
	@mkdir -p $(@D)
	openroad -no_init -no_splash -threads 1 -exit eco/slits/slits.tcl > $(SLITS_DIR)/slits.log 2>&1 \
	  || (tail -20 $(SLITS_DIR)/slits.log; false)
	@sha256sum $(FINAL_DIR)/$(DESIGN).odb $@ $(SLITS_DIR)/$(DESIGN).def

$(SLITS_DIR)/$(DESIGN).def $(SLITS_DIR)/slits.txt $(SLITS_DIR)/shapes.csv: $(SLITS_DIR)/$(DESIGN).odb ; @true

# The netlist does not change
$(SLITS_DIR)/$(DESIGN).v: $(MARGIN_DIR)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# GDS of the ECO's layout, by the release's own recipe
$(eval $(call stream_gds,$(SLITS_DIR),$(SLITS_DIR)/$(DESIGN).def))

# Own check: the ECO's GDS differs from the released GDS only in the spokes' top metal
$(SLITS_DIR)/compare.txt: $(FINAL_DIR)/$(DESIGN).gds $(SLITS_DIR)/$(DESIGN).gds $(SLITS_DIR)/shapes.csv \
  eco/slits/compare_gds.py
	klayout -b -rd released=$(FINAL_DIR)/$(DESIGN).gds -rd eco=$(SLITS_DIR)/$(DESIGN).gds \
	  -rd shapes=$(SLITS_DIR)/shapes.csv -rd report=$@.new -r eco/slits/compare_gds.py
	@mv $@.new $@

# Pictures of a north VDD and a north VSS spoke of the level, before and after, for the run record
slits-picture: $(FINAL_DIR)/$(DESIGN).gds $(SLITS_DIR)/$(DESIGN).gds $(SLITS_DIR)/shapes.csv eco/slits/picture.py
	klayout -b -rd released=$(FINAL_DIR)/$(DESIGN).gds -rd eco=$(SLITS_DIR)/$(DESIGN).gds \
	  -rd shapes=$(SLITS_DIR)/shapes.csv -rd level=$(LEVEL) \
	  -rd run="make slits-picture LEVEL=$(LEVEL) at $(shell git rev-parse --short HEAD)" \
	  -rd output=runs/slits_$(LEVEL).png -r eco/slits/picture.py

endif
