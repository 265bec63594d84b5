# Petunia-ICS build

export DESIGN := petunia
BUILD := build
PYTHON ?= /usr/bin/python3

# Kit views, read in place
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
          RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                          $(MACROS:%=$(SRAM_DIR)/lef/%.lef)

# Slow corner views, standard cells first for the units
export LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                    $(MACROS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)

# Design sources and constraints
export RTL_FILES := $(sort $(wildcard rtl/*.v))
export SDC_FILE := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Synthesis of the whole chip; a core alone takes SYNTH_TOP=petunia_core SYNTH_PARAMETERS=N_LANES=2
export SYNTH_TOP ?= $(DESIGN)
export SYNTH_PARAMETERS ?=
export SYNTH_SDC := $(SDC_FILE)

# Stage folders
export SYNTH_DIR := $(BUILD)/synth
export FLOORPLAN_DIR := $(BUILD)/floorplan
export PLACE_DIR := $(BUILD)/place
export NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
FLOW_SETTINGS := flow/config.tcl flow/libraries.tcl flow/pad_nets.tcl

include tools/tools.mk

.PHONY: synth floorplan place check-floorplan early equivalence sim cases ci clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DIR)/3_grid.odb $(FLOORPLAN_DIR)/$(DESIGN).png
place: $(PLACE_DIR)/4_place.odb $(PLACE_DIR)/$(DESIGN).png

# Stamp the content of a stage's inputs, so that a stage runs again only when they change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(LIB_FILES) FORCE
	$(call stamp,$(SYNTH_TOP) $(SYNTH_PARAMETERS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(run_synthesis)

# Floorplan: die, pad ring, memories and rows
$(FLOORPLAN_DIR)/1_floorplan.sha: $(NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(FLOORPLAN_DIR)/1_floorplan.odb: $(FLOORPLAN_DIR)/1_floorplan.sha
	$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/1_floorplan.log)

# Scan flop swap, ahead of the power grid
$(FLOORPLAN_DIR)/2_scan.sha: $(FLOORPLAN_DIR)/1_floorplan.odb flow/scan.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(FLOORPLAN_DIR)/2_scan.odb: $(FLOORPLAN_DIR)/2_scan.sha
	$(call run_layout,flow/scan.tcl,$(FLOORPLAN_DIR)/2_scan.log)

# Power grid
$(FLOORPLAN_DIR)/3_grid.sha: $(FLOORPLAN_DIR)/2_scan.odb flow/grid.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(FLOORPLAN_DIR)/3_grid.odb: $(FLOORPLAN_DIR)/3_grid.sha
	$(call run_layout,flow/grid.tcl,$(FLOORPLAN_DIR)/3_grid.log)

$(FLOORPLAN_DIR)/$(DESIGN).def: $(FLOORPLAN_DIR)/3_grid.odb

# Placement, scan stitching and timing repair
$(PLACE_DIR)/4_place.sha: $(FLOORPLAN_DIR)/3_grid.odb $(SDC_FILES) flow/place.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(PLACE_DIR)/4_place.odb: $(PLACE_DIR)/4_place.sha
	$(call run_layout,flow/place.tcl,$(PLACE_DIR)/4_place.log)

$(PLACE_DIR)/$(DESIGN).def $(PLACE_DIR)/$(DESIGN).v: $(PLACE_DIR)/4_place.odb

# Pictures of the floorplan with its grid and of the placed cells
$(FLOORPLAN_DIR)/$(DESIGN).png: PICTURE_SUPPLIES := 1
$(PLACE_DIR)/$(DESIGN).png: PICTURE_SUPPLIES := 0
$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/picture.tcl
	@echo "Picture $@"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_SUPPLIES=$(PICTURE_SUPPLIES) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; false)

# Own check of the placed design and the flow settings against the floorplan and scan targets
check-floorplan: $(PLACE_DIR)/4_place.odb
	$(call run_layout,flow/check_floorplan.tcl,$(PLACE_DIR)/check_floorplan.log)

# Constraints and taps on the placed layout
early: $(PLACE_DIR)/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early

# Equivalence of the placed netlist against the RTL
EQUIV_HINTS := $(SYNTH_DIR)/stages
equivalence: $(PLACE_DIR)/$(DESIGN).v
	$(call run_equivalence,$(realpath $(BUILD))/equivalence,$(PLACE_DIR)/$(DESIGN).v)

# Testbench runs in the simulator, four-state with the kit's cell models
sim:
	$(call run_simulation,$(BUILD)/sim)

# Testbench cases and the reference model's own checks
cases:
	$(PYTHON) -m model.selftest
	$(PYTHON) model/gen_cases.py
	git diff --exit-code -- tests/cases

# Continuous integration: sources, testbench, coverage and mutants, the simulator's runs, the model and
# its cases, then the flow through placement with its floorplan check, early sign-off and
# equivalence
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) sim cases
	$(MAKE) check-floorplan pad-order scan-shift-sim bist-netlist-sim xcheck early equivalence

# Own checks outside the sign-off command: scan shift through every chain and memory BIST on the
# last netlist of the flow, the pad order of the placed layout against the pin table (after the
# floorplan check, which holds pad sides and utilization), and a four-state run of the RTL in
# which no output is unknown after reset
FINAL_NETLIST := $(PLACE_DIR)/$(DESIGN).v
NETLIST_MODELS := tests/netlist/bondpad_70x70.v

.PHONY: scan-shift-sim bist-netlist-sim xcheck pad-order

scan-shift-sim: $(FINAL_NETLIST)
	@mkdir -p $(BUILD)/scan_shift
	$(PYTHON) tests/scan/scan_chains.py $< $(BUILD)/scan_shift/scan_chains.vh
	$(call run_check_simulation,$(BUILD)/scan_shift,scan_shift_tb,$< $(NETLIST_MODELS),tests/scan/scan_shift_tb.sv,+seed=1,SCAN SHIFT PASS)

bist-netlist-sim: $(FINAL_NETLIST)
	$(call run_check_simulation,$(BUILD)/bist_netlist,petunia_tb,$< $(NETLIST_MODELS),tb/petunia_tb.sv,+test=bist +seed=9 +period_ns=8.333,BENCH PASS)

xcheck:
	$(call run_check_simulation,$(BUILD)/xcheck,xcheck_tb,$(RTL_FILES),tests/xcheck/xcheck_tb.sv,+seed=1,XCHECK PASS)

pad-order: check-floorplan
	@grep -E "^(PASS|FAIL) (utilization|pad sides)" $(PLACE_DIR)/check_floorplan.log
	$(call run_layout_check,tests/pads/pad_order.tcl,$(PLACE_DIR)/pad_order.log)

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(BUILD)/equivalence $(BUILD)/signoff/early $(BUILD)/signoff/ci \
	  $(BUILD)/sim $(BUILD)/scan_shift $(BUILD)/bist_netlist $(BUILD)/xcheck

FORCE:
