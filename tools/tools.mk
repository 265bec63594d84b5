# Tool commands and recipes

SYNTH_THREADS ?= 8

# The level's defines, as the tools take them
TOOL_DEFINES := $(RTL_DEFINES:%=-D %)
LAYOUT_THREADS ?= 8
EQUIV_THREADS ?= 6

# Synthesize SYNTH_TOP into the netlist $@, with its log and reports beside it
define run_synthesis
	@echo "Synthesis of $(SYNTH_TOP) into $@"
	@mkdir -p $(@D)/stages
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_STAGES=$(@D)/stages \
	  gatesyn --run-record $(@D)/synth.record.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || (tail -40 $(@D)/synth.log; false)
	@grep -h "FLOW-040" $(@D)/synth.log || true
endef

# Run the layout stage script $(1), logging to $(2). A constraint that names no object stops it.
define run_layout
	@echo "Layout stage $(1)"
	@mkdir -p $(dir $(2))
	laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null \
	  || (tail -40 $(2); false)
	@! grep -E "STA-0(363|364|366|367|471)" $(2)
endef

# Prove the placed netlist $(2) equal to the RTL in two jobs of tools/equivalence: the synthesized
# netlist against the RTL, guided by the synthesis stages, then the placed netlist against the
# synthesized one, register by register, on copies whose scan enable is held low. The checker
# refuses paths through links and inputs in its own folder, so it runs in the real folder $(1)
# with its inputs one folder below. A job that can't decide in its budget fails.
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(LIB_FILES),'$(lib)')))]

define run_equivalence
	@echo "Equivalence of the placed netlist against the RTL"
	@rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --threads $(EQUIV_THREADS) \
	  --all-boxes $(TOOL_DEFINES) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; false)
	@cp $(NETLIST) $(1)/in/synth.v
	@cp -r $(EQUIV_HINTS) $(1)/in/stages
	EQUIV_SOURCE=$(NETLIST) EQUIV_NETLIST=$(1)/in/synth_functional.v \
	  laypnr -exit -no_init -no_splash -log $(1)/synth_functional.log \
	  tools/equivalence_netlist.tcl > /dev/null || (tail -20 $(1)/synth_functional.log; false)
	EQUIV_SOURCE=$(2) EQUIV_NETLIST=$(1)/in/placed_functional.v \
	  laypnr -exit -no_init -no_splash -log $(1)/placed_functional.log \
	  tools/equivalence_netlist.tcl > /dev/null || (tail -20 $(1)/placed_functional.log; false)
	@for job in synthesis layout; do \
	  sed -e "s|@TOP@|$(DESIGN)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    tools/equivalence/$$job.yaml > $(1)/$$job.yaml; \
	done
	cd $(1) && eqcheck --config synthesis.yaml > synthesis.out 2>&1 || (grep -v "search is at work" synthesis.out | tail -20; false)
	@grep -h "Verdict" $(1)/synthesis.out
	cd $(1) && eqcheck --config layout.yaml > layout.out 2>&1 || (grep -v "search is at work" layout.out | tail -20; false)
	@grep -h "Verdict" $(1)/layout.out
endef

# Run every testbench run of the level's design file in the simulator, four-state, with the kit's cell
# models, $(SIM_JOBS) at a time, into the folder $(1); any run without BENCH PASS fails
SIM_JOBS ?= 4
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_PADS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

define run_simulation
	@echo "Testbench runs in the simulator into $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@{ $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(d['files'] + d['bench']['files']))"; \
	   ls tb/models/*.v; echo "-v $(KIT_CELLS)/sg13g2_udp.v"; echo "-v $(KIT_CELLS)/sg13g2_stdcell.v"; echo "-v $(KIT_PADS)"; \
	 } > $(1)/files.f
	@$(PYTHON) -c "import json; [print(run) for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]" > $(1)/runs.txt
	@cat $(1)/runs.txt | xargs -P $(SIM_JOBS) -I RUN sh -c \
	  'log=$(1)/$$(echo "RUN" | tr -c "a-z0-9\n" _).log; \
	   timeout 600 poppy sim -f $(1)/files.f $(TOOL_DEFINES) --top petunia_tb RUN +period_ns=8.333 > $$log 2>&1; \
	   if tail -1 $$log | grep -qx "BENCH PASS"; then echo "pass RUN"; else echo "FAIL RUN ($$log)"; fi' \
	  | tee $(1)/summary.txt
	@! grep -q "^FAIL" $(1)/summary.txt
endef

# Run the testbench top $(2) in the simulator, four-state, with the kit's cell models and the
# testbench's SRAM models, on the design files $(3) (RTL or a netlist) and the bench files $(4),
# with the plusargs $(5), into the folder $(1), which is also the include folder. The run shows
# its progress and passes when its last line is $(6).
define run_check_simulation
	@echo "Simulation of $(2) into $(1)"
	@mkdir -p $(1)
	@{ echo tb/sram_fault_pkg.sv; for file in $(3) $(4); do echo $$file; done; ls tb/models/*.v; \
	   echo "-v $(KIT_CELLS)/sg13g2_udp.v"; echo "-v $(KIT_CELLS)/sg13g2_stdcell.v"; echo "-v $(KIT_PADS)"; \
	   echo "-I $(1)"; \
	 } > $(1)/files.f
	timeout 1800 poppy sim -f $(1)/files.f $(TOOL_DEFINES) --top $(2) $(5) 2>&1 | tee $(1)/$(2).log | grep -v "warning" || true
	@grep -v "^poppy: warning" $(1)/$(2).log | tail -1 | grep -qx "$(6)"
endef

# Run the layout check script $(1) on the placed database, logging to $(2), with its results
# shown as it runs. The script stops with an error when a check fails.
define run_layout_check
	@echo "Layout check $(1)"
	laypnr -exit -no_init -no_splash -threads 1 -log $(2) $(1)
endef

# Run the simulator on the testbench top $(2) with the design files $(3) and the bench files $(4),
# the plusargs $(5) and the further options $(6), into the folder $(1), logging to $(1)/$(2).log
# with its progress shown. Given $(7), the run passes when its last line is $(7).
define run_power_simulation
	@echo "Simulation of $(2) into $(1)"
	@mkdir -p $(1)
	@{ echo tb/sram_fault_pkg.sv; for file in $(3) $(4); do echo $$file; done; ls tb/models/*.v; \
	   echo "-v $(KIT_CELLS)/sg13g2_udp.v"; echo "-v $(KIT_CELLS)/sg13g2_stdcell.v"; echo "-v $(KIT_PADS)"; \
	 } > $(1)/$(2).f
	timeout 1800 poppy sim -f $(1)/$(2).f $(TOOL_DEFINES) --top $(2) $(5) $(6) 2>&1 | tee $(1)/$(2).log | grep -v "warning" || true
	$(if $(7),@grep -v "^poppy: warning" $(1)/$(2).log | tail -1 | grep -qx "$(7)")
endef

# Activity of the nets under the scope $(2) into the SAIF file $(1), from $(3) ns to the end of
# the run, or to $(4) ns where the run is cut. The testbench's time step is 1 ps.
power_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)000 $(if $(4),-timeout $(4)000)

# Activity of the peak workload's window on the netlist files $(2), into the SAIF file $(1), with the
# testbench's plusargs $(3). A run of the RTL gives the window that the testbench prints. The
# netlist run is cut at the window's end, and its lines up to there must equal the RTL run's.
define run_peak_activity
	$(call run_power_simulation,$(dir $(1))rtl,petunia_tb,$(RTL_FILES),tb/petunia_tb.sv,$(3),,BENCH PASS)
	@sed -n 's/^FIGURE power_\(start\|end\)_ns \([0-9]*\)$$/\2/p' $(dir $(1))rtl/petunia_tb.log | paste -s -d ' ' \
	  > $(dir $(1))window.txt
	@echo "Peak window $$(cat $(dir $(1))window.txt) ns"
	@test "$$(wc -w < $(dir $(1))window.txt)" = 2
	$(call run_power_simulation,$(dir $(1))netlist,petunia_tb,$(2),tb/petunia_tb.sv,$(3),\
	  $(call power_activity,$(1),petunia_tb.dut,$$(cut -d ' ' -f 1 $(dir $(1))window.txt),$$(cut -d ' ' -f 2 $(dir $(1))window.txt)))
	@grep -E "^(INFO|FIGURE|ERROR)" $(dir $(1))netlist/petunia_tb.log > $(dir $(1))netlist/lines.txt
	@grep -E "^(INFO|FIGURE|ERROR)" $(dir $(1))rtl/petunia_tb.log | head -n $$(wc -l < $(dir $(1))netlist/lines.txt) \
	  | cmp -s - $(dir $(1))netlist/lines.txt || (echo "FAIL the netlist run differs from the RTL run ahead of the window's end"; false)
	@test -s $(1)
endef

# Run the power script $(1) with the environment settings $(3), logging to $(2), with its
# progress shown
POWER_THREADS ?= 4
define run_power_script
	@echo "Power script $(1)"
	@mkdir -p $(dir $(2))
	@rm -f $(2).status
	@{ $(3) laypnr -exit -no_init -no_splash -threads $(POWER_THREADS) -log $(2) $(1) 2>&1; echo $$? > $(2).status; } \
	  | grep --line-buffered -v -E "^\[(INFO|WARNING) (ODB|STA-1212|EST)"; test "$$(cat $(2).status)" = 0
endef
