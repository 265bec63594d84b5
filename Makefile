# Petunia-ICS build

export DESIGN := petunia

# Levels from one RTL: the released two-lane chip, and the three-lane derivative in a build folder
# of its own
export LEVEL ?= petunia
ifeq ($(LEVEL),petunia)
BUILD := build
DESIGN_JSON := design.json
RTL_DEFINES :=
PAD_TABLE := doc/pad_table.rst
DROP_MAPS := runs/ir_drop
else ifeq ($(LEVEL),petunia3)
BUILD := build/petunia3
DESIGN_JSON := designs/petunia3.json
RTL_DEFINES := PETUNIA_LANES=3
PAD_TABLE := doc/pad_table_petunia3.rst
DROP_MAPS := runs/petunia3_ir_drop
else
$(error LEVEL is petunia or petunia3, not $(LEVEL))
endif
export RTL_DEFINES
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

# Fast corner views, for hold from the clock tree on
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                         $(MACROS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)

# Layouts of the cells, pads and memories, and the kit's seal ring
export GDS_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
                    $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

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
export CTS_DIR := $(BUILD)/cts
export ROUTE_DIR := $(BUILD)/route
export MARGIN_DIR := $(BUILD)/margin
FINAL_DIR := $(BUILD)/final

# The released state of the level: the routed layout after the setup margin ECO (flow/margin.tcl),
# with the slits stage on its supply spokes (eco/slits/slits.mk), in a folder of its own, from
# which the GDS, the sign-off, the power analysis, the clock report and the hand-off views read. ECO=none signs off the layout without
# the slits, with the level's configuration, which leaves out the kit's extra DRC rules.
ECO ?= slits
ifeq ($(ECO),slits)
SLITS_DIR := $(BUILD)/slits
SIGNED_DIR := $(SLITS_DIR)
SIGNED_DEF := $(SLITS_DIR)/$(DESIGN).def
SIGNOFF_NAME := $(LEVEL)-slits
RELEASED_STAGE := slits
else ifeq ($(ECO),none)
SIGNED_DIR := $(FINAL_DIR)
SIGNED_DEF := $(MARGIN_DIR)/$(DESIGN).def
SIGNOFF_NAME := $(LEVEL)
RELEASED_STAGE := margin
else
$(error ECO is slits or none, not $(ECO))
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(SIGNOFF_NAME)
export NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
FLOW_SETTINGS := flow/config.tcl flow/libraries.tcl flow/pad_nets.tcl

include tools/tools.mk

.PHONY: synth floorplan place cts route margin gds check-floorplan early equivalence sim cases ci clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DIR)/3_grid.odb $(FLOORPLAN_DIR)/$(DESIGN).png
place: $(PLACE_DIR)/4_place.odb $(PLACE_DIR)/$(DESIGN).png
cts: $(CTS_DIR)/5_cts.odb $(CTS_DIR)/report_slow.txt $(CTS_DIR)/report_fast.txt
route: $(ROUTE_DIR)/6_route.odb $(ROUTE_DIR)/report_slow.txt $(ROUTE_DIR)/report_fast.txt $(ROUTE_DIR)/$(DESIGN).png
margin: $(MARGIN_DIR)/7_margin.odb $(MARGIN_DIR)/report_slow.txt $(MARGIN_DIR)/report_fast.txt $(MARGIN_DIR)/$(DESIGN).png
gds: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).odb

# Stamp the content of a stage's inputs, so that a stage runs again only when they change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(LIB_FILES) FORCE
	$(call stamp,$(SYNTH_TOP) $(SYNTH_PARAMETERS) $(RTL_DEFINES))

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

# A stage's side outputs take an empty recipe, which makes make read their dates again once the
# stage has run, so that the stages behind them see the new files
$(FLOORPLAN_DIR)/$(DESIGN).def: $(FLOORPLAN_DIR)/3_grid.odb ; @true

# Placement, scan stitching and timing repair
$(PLACE_DIR)/4_place.sha: $(FLOORPLAN_DIR)/3_grid.odb $(SDC_FILES) flow/place.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(PLACE_DIR)/4_place.odb: $(PLACE_DIR)/4_place.sha
	$(call run_layout,flow/place.tcl,$(PLACE_DIR)/4_place.log)

$(PLACE_DIR)/$(DESIGN).def $(PLACE_DIR)/$(DESIGN).v: $(PLACE_DIR)/4_place.odb ; @true

# Clock trees, then timing repair against port budgets that follow the trees
$(CTS_DIR)/5_cts.sha: $(PLACE_DIR)/4_place.odb $(SDC_FILES) flow/cts.tcl flow/modes.tcl $(FLOW_SETTINGS) $(FAST_LIB_FILES) FORCE
	$(call stamp)

$(CTS_DIR)/5_cts.odb: $(CTS_DIR)/5_cts.sha
	$(call run_layout,flow/cts.tcl,$(CTS_DIR)/5_cts.log)

$(CTS_DIR)/$(DESIGN).def: $(CTS_DIR)/5_cts.odb ; @true

# Global and detailed routing, antenna repair, decoupling capacitors and fill
$(ROUTE_DIR)/6_route.sha: $(CTS_DIR)/5_cts.odb $(SDC_FILES) flow/route.tcl flow/modes.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp)

$(ROUTE_DIR)/6_route.odb: $(ROUTE_DIR)/6_route.sha
	$(call run_layout,flow/route.tcl,$(ROUTE_DIR)/6_route.log)

$(ROUTE_DIR)/$(DESIGN).def $(ROUTE_DIR)/$(DESIGN).v: $(ROUTE_DIR)/6_route.odb ; @true

# Setup margin ECO on the routed layout (flow/margin.tcl): delay cells that the hold repairs put
# on paths under the setup margin come off where hold keeps its own margin. The stage aims at
# 0.5 ns of setup, over the release's +0.244 ns with room for the sign-off's own extraction, and
# keeps 0.25 ns of hold, over the release's +0.094 ns.
export MARGIN_SETUP_NS := 0.5
export MARGIN_HOLD_NS := 0.25
$(MARGIN_DIR)/7_margin.sha: $(ROUTE_DIR)/6_route.odb $(ROUTE_DIR)/$(DESIGN).def $(ROUTE_DIR)/$(DESIGN).v $(SDC_FILES) \
  flow/margin.tcl flow/modes.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp,$(MARGIN_SETUP_NS) $(MARGIN_HOLD_NS))

$(MARGIN_DIR)/7_margin.odb: $(MARGIN_DIR)/7_margin.sha
	$(call run_layout,flow/margin.tcl,$(MARGIN_DIR)/7_margin.log)
	@cat $(MARGIN_DIR)/margin.txt

$(MARGIN_DIR)/$(DESIGN).def $(MARGIN_DIR)/$(DESIGN).v $(MARGIN_DIR)/margin.txt: $(MARGIN_DIR)/7_margin.odb ; @true

# Timing, cells and utilization of a stage at each corner, one corner to a session
$(CTS_DIR)/report_%.txt: export REPORT_DB = $(CTS_DIR)/5_cts.odb
$(CTS_DIR)/report_%.txt: export REPORT_ROUTED = 0
$(ROUTE_DIR)/report_%.txt: export REPORT_DB = $(ROUTE_DIR)/6_route.odb
$(ROUTE_DIR)/report_%.txt: export REPORT_ROUTED = 1
$(MARGIN_DIR)/report_%.txt: export REPORT_DB = $(MARGIN_DIR)/7_margin.odb
$(MARGIN_DIR)/report_%.txt: export REPORT_ROUTED = 1
$(BUILD)/%/report_slow.txt: export REPORT_CORNER = slow
$(BUILD)/%/report_fast.txt: export REPORT_CORNER = fast
$(BUILD)/%/report_slow.txt $(BUILD)/%/report_fast.txt: export REPORT_FILE = $@
$(CTS_DIR)/report_%.txt: $(CTS_DIR)/5_cts.odb flow/report.tcl flow/modes.tcl $(SDC_FILES)
	$(call run_layout,flow/report.tcl,$(@:.txt=.log))
	@cat $@
$(ROUTE_DIR)/report_%.txt: $(ROUTE_DIR)/6_route.odb flow/report.tcl flow/modes.tcl $(SDC_FILES)
	$(call run_layout,flow/report.tcl,$(@:.txt=.log))
	@cat $@
$(MARGIN_DIR)/report_%.txt: $(MARGIN_DIR)/7_margin.odb flow/report.tcl flow/modes.tcl $(SDC_FILES)
	$(call run_layout,flow/report.tcl,$(@:.txt=.log))
	@cat $@

# Clock latency, skew and tree depth of the routed layout at each corner, on the sign-off's
# extracted parasitics, in the functional and the scan shift mode, one session each
CLOCK_DB ?= $(SIGNED_DIR)/$(DESIGN).odb
CLOCK_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
CLOCK_MODES := func shift
CLOCK_DIR := $(if $(filter none,$(ECO)),$(MARGIN_DIR),$(SIGNED_DIR))

.PHONY: clock-report
clock-report: $(CLOCK_DIR)/clock_report_slow.txt $(CLOCK_DIR)/clock_report_fast.txt

$(CLOCK_DIR)/clock_report_slow.txt: $(CLOCK_PARASITICS)/slow_1p08V_125C.spef
$(CLOCK_DIR)/clock_report_fast.txt: $(CLOCK_PARASITICS)/fast_1p32V_m40C.spef
$(CLOCK_DIR)/clock_report_%.txt: $(CLOCK_DB) flow/clock_report.tcl $(SDC_FILES)
	@echo "Clock report at the $* corner into $@"
	@mkdir -p $(@D)
	@for mode in $(CLOCK_MODES); do \
	  echo "Clock report, $* corner, $$mode mode"; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(filter %.spef,$^) CLOCK_CORNER=$* CLOCK_MODE=$$mode \
	    CLOCK_REPORT=$(@:.txt=_$$mode.txt) openroad -no_init -no_splash -threads 1 -exit flow/clock_report.tcl \
	    > $(@:.txt=_$$mode.log) 2>&1 || { tail -20 $(@:.txt=_$$mode.log); exit 1; }; \
	done
	cat $(foreach mode,$(CLOCK_MODES),$(@:.txt=_$(mode).txt)) > $@
	@rm $(foreach mode,$(CLOCK_MODES),$(@:.txt=_$(mode).txt))
	@sed -n '/^Clock trees/p; /^Clock clk/,/^$$/p' $@

# GDS: the routed layout after the setup margin ECO streamed with the kit's layouts, the kit's
# seal ring around the die (its width runs along y) and fill inside it
# $(1): the folder, $(2): the DEF
define stream_gds
$(1)/merged.gds: $(2) flow/gds.py
	@echo "Stream $$< into $$@"
	@mkdir -p $$(@D)
	@rm -f $$@
	klayout -b -rd step=merge -rd def_file=$$< -rd output=$$@ -r flow/gds.py > $$(@D)/merge.log 2>&1
	@test -f $$@ || (tail -20 $$(@D)/merge.log; false)

$(1)/sealed.gds: $(1)/merged.gds $(2)
	@echo "Seal ring around $$<"
	@rm -f $$@
	width=$$$$(awk '/^DIEAREA/ {print ($$$$8 - $$$$4) / 1000; exit}' $(2)); \
	height=$$$$(awk '/^DIEAREA/ {print ($$$$7 - $$$$3) / 1000; exit}' $(2)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$$$width -rd height=$$$$height -rd input=$$< -rd output=$$@ > $$(@D)/sealring.log 2>&1
	@test -f $$@ || (tail -20 $$(@D)/sealring.log; false)

$(1)/$(DESIGN).gds: $(1)/sealed.gds flow/gds.py
	@echo "Fill $$< into $$@"
	@rm -f $$@
	klayout -b -rd step=fill -rd source=$$< -rd output=$$@ -r flow/gds.py > $$(@D)/fill.log 2>&1
	@test -f $$@ || (tail -20 $$(@D)/fill.log; false)
endef
$(eval $(call stream_gds,$(FINAL_DIR),$(MARGIN_DIR)/$(DESIGN).def))

# The routed database as OpenROAD writes it, with every abstract inside, for the sign-off
$(FINAL_DIR)/$(DESIGN).odb: $(MARGIN_DIR)/$(DESIGN).def flow/export.tcl
	@echo "Database $@"
	@mkdir -p $(@D)
	EXPORT_DEF=$< EXPORT_DB=$@ openroad -no_init -no_splash -exit flow/export.tcl > $(@D)/export.log 2>&1 \
	  || (tail -20 $(@D)/export.log; false)

# Pictures of the floorplan with its grid, and of the placed and the routed cells
$(FLOORPLAN_DIR)/$(DESIGN).png: PICTURE_SUPPLIES := 1
$(PLACE_DIR)/$(DESIGN).png: PICTURE_SUPPLIES := 0
$(ROUTE_DIR)/$(DESIGN).png: PICTURE_SUPPLIES := 0
$(MARGIN_DIR)/$(DESIGN).png: PICTURE_SUPPLIES := 0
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
	signoff run signoff/$(LEVEL).toml --early $(PLACE_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early

# Equivalence of the placed netlist against the RTL
EQUIV_HINTS := $(SYNTH_DIR)/stages
equivalence: $(PLACE_DIR)/$(DESIGN).v
	$(call run_equivalence,$(realpath $(BUILD))/equivalence,$(PLACE_DIR)/$(DESIGN).v)

# Testbench runs in the simulator, four-state with the kit's cell models
sim:
	$(call run_simulation,$(BUILD)/sim)

# Testbench cases and the reference model's own checks at two and three lanes. A case file that
# is not committed fails as a difference does.
cases:
	$(PYTHON) -m model.selftest --lanes 2
	$(PYTHON) -m model.selftest --lanes 3
	$(PYTHON) model/gen_cases.py --lanes 2
	$(PYTHON) model/gen_cases.py --lanes 3
	git diff --exit-code -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# Continuous integration: the model and its cases and the current-density check's cases, then at
# each level the sources, testbench, coverage and mutants, the simulator's runs, and the flow
# through placement with its floorplan check, early sign-off and equivalence
.PHONY: ci-level
ci:
	$(MAKE) cases ir-em-cases
	$(MAKE) ci-level LEVEL=petunia
	$(MAKE) ci-level LEVEL=petunia3

ci-level:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) sim
	$(MAKE) check-floorplan pad-order scan-shift-sim bist-netlist-sim xcheck reset-crossings early equivalence

# Own checks outside the sign-off command: scan shift through every chain and memory BIST on the
# last netlist of the flow, the pad order of the placed layout against the pin table (after the
# floorplan check, which holds pad sides and utilization) and against the committed pad table, a
# four-state run of the RTL in which no output is unknown after reset, and the reset-domain
# crossings of the synthesized netlist against their reviewed table
FINAL_NETLIST ?= $(PLACE_DIR)/$(DESIGN).v
NETLIST_MODELS := tests/netlist/bondpad_70x70.v

.PHONY: scan-shift-sim bist-netlist-sim xcheck pad-order reset-crossings

scan-shift-sim: $(FINAL_NETLIST)
	@mkdir -p $(BUILD)/scan_shift
	$(PYTHON) tests/scan/scan_chains.py $< $(BUILD)/scan_shift/scan_chains.vh
	$(call run_check_simulation,$(BUILD)/scan_shift,scan_shift_tb,$< $(NETLIST_MODELS),tests/scan/scan_shift_tb.sv,+seed=1,SCAN SHIFT PASS)

bist-netlist-sim: $(FINAL_NETLIST)
	$(call run_check_simulation,$(BUILD)/bist_netlist,petunia_tb,$< $(NETLIST_MODELS),tb/petunia_tb.sv,+test=bist +seed=9 +period_ns=8.333,BENCH PASS)

xcheck:
	$(call run_check_simulation,$(BUILD)/xcheck,xcheck_tb,$(RTL_FILES),tests/xcheck/xcheck_tb.sv,+seed=1,XCHECK PASS)

pad-order: export PAD_TABLE_DB = $(PLACE_DIR)/4_place.odb
pad-order: export PAD_TABLE_FILE = $(PLACE_DIR)/pad_table.rst
pad-order: export PAD_TABLE_REFERENCE = $(PAD_TABLE)
pad-order: check-floorplan
	@grep -E "^(PASS|FAIL) (utilization|pad sides)" $(PLACE_DIR)/check_floorplan.log
	$(call run_layout_check,tests/pads/pad_order.tcl,$(PLACE_DIR)/pad_order.log)
	$(call run_layout_check,tests/pads/pad_table.tcl,$(PLACE_DIR)/pad_table.log)

# Reset-domain crossings of the synthesized netlist against the reviewed table
reset-crossings: $(NETLIST)
	$(PYTHON) tests/resets/reset_crossings.py --top $(SYNTH_TOP) $(NETLIST) tests/resets/reviewed.txt

# Pad table of the placed layout for the integration notes, which make pad-order holds the layout to
.PHONY: pad-table
pad-table: export PAD_TABLE_DB = $(PLACE_DIR)/4_place.odb
pad-table: export PAD_TABLE_FILE = $(PAD_TABLE)
pad-table: $(PLACE_DIR)/4_place.odb
	$(call run_layout_check,tests/pads/pad_table.tcl,$(PLACE_DIR)/pad_table.log)

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(MARGIN_DIR) $(FINAL_DIR) $(BUILD)/equivalence $(BUILD)/signoff/early $(BUILD)/signoff/ci \
	  $(BUILD)/sim $(BUILD)/scan_shift $(BUILD)/bist_netlist $(BUILD)/xcheck $(VIEWS_DIR) $(SLITS_DIR)

FORCE:

# Power at the typical corner, on the layout and netlist of POWER_STAGE: standard-cell power in
# muted standby against the peak workload's window, and static IR drop and current density of the
# core supplies at 1.25 times the peak with every memory at one access per cycle, fed at the
# supply pads alone. POWER_STAGE=place works before the routed layout exists, without the clock
# tree, whose power then is missing. The released state's stage is the default.
POWER_STAGE ?= $(RELEASED_STAGE)
POWER_LAYOUT = $(BUILD)/$(POWER_STAGE)
POWER_OUT = $(BUILD)/power/$(POWER_STAGE)
POWER_NETLIST = $(POWER_LAYOUT)/$(DESIGN).v tests/netlist/bondpad_70x70.v
export TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        $(MACROS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
CORE_PERIOD_NS := 8.333
POWER_WORKLOAD := +test=workload +seed=1 +period_ns=$(CORE_PERIOD_NS)
IDLE_START_NS := 200000
IDLE_END_NS := 250000
IDLE_LIMIT_PCT := 15
IR_DROP_LIMIT_PCT := 2.0
DENSITY_SHARE := 0.70
PEAK_SCALE := 1.25
SUPPLY_V := 1.20
STAGE_ENV = POWER_DEF=$(POWER_LAYOUT)/$(DESIGN).def POWER_SPEF=$(POWER_OUT)/$(DESIGN).spef
PEAK_ENV = $(STAGE_ENV) POWER_SAIF=$(POWER_OUT)/peak/peak.saif POWER_SCOPE=petunia_tb/dut \
           POWER_WINDOW_NS=$$(awk '{print $$2 - $$1}' $(POWER_OUT)/peak/window.txt)
IDLE_ENV = $(STAGE_ENV) POWER_SAIF=$(POWER_OUT)/idle/idle.saif POWER_SCOPE=idle_tb/dut \
           POWER_WINDOW_NS=$$(($(IDLE_END_NS) - $(IDLE_START_NS)))

.PHONY: ir-em ir-em-cases idle-power

# Activity of the peak workload's window and of the standby window on the stage's netlist
$(POWER_OUT)/peak/peak.saif: $(POWER_LAYOUT)/$(DESIGN).v $(RTL_FILES) tb/petunia_tb.sv
	$(call run_peak_activity,$@,$(POWER_NETLIST),$(POWER_WORKLOAD))

$(POWER_OUT)/idle/idle.saif: $(POWER_LAYOUT)/$(DESIGN).v tests/power/idle_tb.sv
	$(call run_power_simulation,$(@D),idle_tb,$(POWER_NETLIST),tests/power/idle_tb.sv,\
	  +period_ns=$(CORE_PERIOD_NS) +idle_start_ns=$(IDLE_START_NS) +idle_end_ns=$(IDLE_END_NS),\
	  $(call power_activity,$@,idle_tb.dut,$(IDLE_START_NS)),IDLE PASS)

# With the slits ECO, the routed layout's report also gives the supply spokes' own density, before
# (POWER_STAGE=route) and after the ECO, from the ECO's table of their shapes
IR_EM_SPOKES := $(if $(and $(SLITS_DIR),$(filter route margin slits,$(POWER_STAGE))),$(SLITS_DIR)/shapes.csv)

ir-em: $(POWER_OUT)/peak/peak.saif $(POWER_LAYOUT)/$(DESIGN).def $(IR_EM_SPOKES)
	$(call run_power_script,tests/power/ir_em.tcl,$(POWER_OUT)/ir_em/ir_em.log,$(PEAK_ENV) \
	  IR_EM_DIR=$(POWER_OUT)/ir_em IR_EM_SCALE=$(PEAK_SCALE) IR_EM_SUPPLY_V=$(SUPPLY_V) IR_EM_PERIOD_NS=$(CORE_PERIOD_NS))
	$(PYTHON) tests/power/ir_em_check.py $(POWER_OUT)/ir_em $(TECH_LEF) $(POWER_OUT)/ir_em.rpt \
	  --drop-pct $(IR_DROP_LIMIT_PCT) --density-share $(DENSITY_SHARE) $(if $(IR_EM_SPOKES),--spokes $(IR_EM_SPOKES))

# The current-density check on two small grid solutions: in a wide shape, lines of other columns
# of the solution that lie close to a piece's line but run beside other stretches do not narrow
# the piece, so the case passes; a narrow strap and a line hemmed in by lines that run beside it
# still fail, on both nets
IR_EM_CASES := $(BUILD)/ir_em_cases
ir-em-cases:
	@mkdir -p $(IR_EM_CASES)
	$(PYTHON) tests/power/ir_em_check.py tests/cases/ir_em/beside $(TECH_LEF) $(IR_EM_CASES)/beside.rpt \
	  --drop-pct $(IR_DROP_LIMIT_PCT) --density-share $(DENSITY_SHARE) --spokes tests/cases/ir_em/beside/spokes.csv \
	  > $(IR_EM_CASES)/beside.log 2>&1 || (cat $(IR_EM_CASES)/beside.log; false)
	! $(PYTHON) tests/power/ir_em_check.py tests/cases/ir_em/narrow $(TECH_LEF) $(IR_EM_CASES)/narrow.rpt \
	  --drop-pct $(IR_DROP_LIMIT_PCT) --density-share $(DENSITY_SHARE) --spokes tests/cases/ir_em/narrow/spokes.csv \
	  > $(IR_EM_CASES)/narrow.log 2>&1
	grep -q "^FAIL current density VDD TopMetal1: 2 of 4 pieces" $(IR_EM_CASES)/narrow.rpt
	grep -q "^FAIL current density VSS TopMetal1: 2 of 4 pieces" $(IR_EM_CASES)/narrow.rpt
	grep -q "^IR EM FAIL (2 checks)$$" $(IR_EM_CASES)/narrow.rpt
	@echo "IR EM CASES PASS"

idle-power: $(POWER_OUT)/peak/peak.saif $(POWER_OUT)/idle/idle.saif $(POWER_LAYOUT)/$(DESIGN).def
	$(call run_power_script,tests/power/cell_power.tcl,$(POWER_OUT)/peak/cell_power.log,$(PEAK_ENV) \
	  POWER_FIGURES=$(POWER_OUT)/peak/cells.txt)
	$(call run_power_script,tests/power/cell_power.tcl,$(POWER_OUT)/idle/cell_power.log,$(IDLE_ENV) \
	  POWER_FIGURES=$(POWER_OUT)/idle/cells.txt)
	$(PYTHON) tests/power/idle_ratio.py $(POWER_OUT)/peak/cells.txt $(POWER_OUT)/idle/cells.txt \
	  $(POWER_OUT)/idle_power.rpt --limit-pct $(IDLE_LIMIT_PCT)

# Figures for the power record from the outputs of make ir-em: the currents of the supply pads and
# of the TopMetal vias beside them, a picture of each rail's drop, and the capacitance of the decap
# cells from the kit's transistor models
.PHONY: power-figures
power-figures: $(POWER_OUT)/ir_em.rpt
	$(PYTHON) tests/power/pad_currents.py $(POWER_OUT)/ir_em $(TECH_LEF) $(POWER_OUT)/pad_currents.rpt \
	  --density-share $(DENSITY_SHARE)
	$(PYTHON) tests/power/ir_map.py $(POWER_OUT)/ir_em $(DROP_MAPS)
	$(PYTHON) tests/power/decaps.py $(POWER_LAYOUT)/$(DESIGN).def $(POWER_OUT)/decaps.rpt --pdk-root $(PDK_ROOT) \
	  --supply-v $(SUPPLY_V)

# Hand-off views of the signed-off layout: the GDS, an abstract of the chip, the netlist with and
# without its physical-only cells, each corner's extraction, timing models of the functional and
# scan shift modes at each corner, and each mode's constraints
export VIEWS_DIR := $(BUILD)/views
VIEW_MODES := func shift bist
VIEW_MODEL_MODES := func shift
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS_slow_1p08V_125C = $(LIB_FILES)
VIEW_LIBS_typ_1p20V_25C = $(TYP_LIB_FILES)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
VIEW_SPEF_FILES := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
VIEW_MODEL_FILES := $(foreach mode,$(VIEW_MODEL_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_$(mode)_%.lib))
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
              $(VIEWS_DIR)/$(DESIGN)_physical.v $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc) \
              $(VIEW_SPEF_FILES) $(VIEW_MODEL_FILES)
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics

# Split a model's name, such as func_slow_1p08V_125C, into its mode and its corner
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

# Find the sign-off's extraction of a corner where it is newer than the database that it read
signoff_spef = $(shell test $(SIGNOFF_PARASITICS)/$(1).spef -nt $(SIGNED_DIR)/$(DESIGN).odb && echo $(SIGNOFF_PARASITICS)/$(1).spef)

.PHONY: views views-check

views: $(VIEW_FILES) views-check

# GDS with seal ring and fill, as the sign-off judged it
$(VIEWS_DIR)/$(DESIGN).gds: $(SIGNED_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract, both netlists and each mode's constraints, from the routed database after the setup
# margin ECO
$(VIEWS_DIR)/$(DESIGN).lef: $(MARGIN_DIR)/7_margin.odb flow/views.tcl flow/modes.tcl $(SDC_FILES)
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/work/views.log)

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc) \
  $(VIEW_MODES:%=$(VIEWS_DIR)/work/%.sdc): $(VIEWS_DIR)/$(DESIGN).lef

# Each corner's extraction: a copy of the sign-off's, or else the kit's nominal extraction of the
# routed database, the same at every corner
$(VIEWS_DIR)/$(DESIGN)_%.spef: export VIEWS_SPEF = $@
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(MARGIN_DIR)/7_margin.odb $(SIGNED_DIR)/$(DESIGN).odb flow/views_extract.tcl
	@mkdir -p $(@D)
	@echo "$(if $(call signoff_spef,$*),Copy the sign-off's extraction of $*,Extract $* with the kit's rules)"
	$(if $(call signoff_spef,$*),cp $(call signoff_spef,$*) $@,$(call run_layout,flow/views_extract.tcl,$(VIEWS_DIR)/work/extract_$*.log))

# Timing model of one mode at one corner, in a session with that corner alone
$(VIEWS_DIR)/$(DESIGN)_%.lib: export VIEWS_LIBS = $(VIEW_LIBS_$(call view_corner,$*))
$(VIEWS_DIR)/$(DESIGN)_%.lib: export VIEWS_MODEL_SDC = $(VIEWS_DIR)/work/$(call view_mode,$*).sdc
$(VIEWS_DIR)/$(DESIGN)_%.lib: export VIEWS_SPEF = $(VIEWS_DIR)/$(DESIGN)_$(call view_corner,$*).spef
$(VIEWS_DIR)/$(DESIGN)_%.lib: export VIEWS_LIBRARY = $(DESIGN)_$*
$(VIEWS_DIR)/$(DESIGN)_%.lib: export VIEWS_LIBERTY = $@
$(VIEWS_DIR)/$(DESIGN)_%.lib: export VIEWS_READ_SDC = $(VIEWS_DIR)/work/$*.sdc
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_MODEL_MODES:%=$(VIEWS_DIR)/work/%.sdc) $(VIEW_SPEF_FILES) flow/views_model.tcl \
  views/bondpad_70x70.lib
	$(call run_layout,flow/views_model.tcl,$(VIEWS_DIR)/work/$*.log)

# Read each view back: the abstract's pins against the pad table, the models' arcs against the
# port budgets, the netlists' ports and cells, and the copies against their sources
views-check: $(VIEW_FILES) $(PAD_TABLE) tests/views/check_views.py
	$(PYTHON) tests/views/check_views.py --views $(VIEWS_DIR) --design $(DESIGN) --rtl rtl/$(DESIGN).v \
	  --pad-table $(PAD_TABLE) --def $(SIGNED_DEF) --limits signoff/$(LEVEL).limits.toml \
	  --gds $(SIGNED_DIR)/$(DESIGN).gds --signoff-parasitics $(SIGNOFF_PARASITICS) --modes $(VIEW_MODES) \
	  --model-modes $(VIEW_MODEL_MODES) --corners $(VIEW_CORNERS) --report $(VIEWS_DIR)/work/check.txt

# Per-port timing tables of the integration notes, from the views check of the level
PORT_TIMING_RUN ?= make views at $(shell git rev-parse --short HEAD)
.PHONY: port-timing
port-timing: views
	$(PYTHON) tests/views/port_timing.py $(VIEWS_DIR)/work/check.txt doc/port_timing_$(LEVEL).rst --level $(LEVEL) \
	  --run "$(PORT_TIMING_RUN)"

# Sign-off of the released state, the routed and filled layout with its slits, then the project's
# own checks on the routed netlist and the released layout, and the hand-off views
.PHONY: signoff
SIGNOFF_ARGS ?=
signoff: gds route margin $(if $(SLITS_DIR),slits)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) pad-order scan-shift-sim bist-netlist-sim xcheck reset-crossings ir-em idle-power FINAL_NETLIST=$(MARGIN_DIR)/$(DESIGN).v
	$(MAKE) views

include eco/slits/slits.mk
