# Tool commands and recipes

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQUIV_THREADS ?= 8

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

# Prove the placed netlist equal to the RTL in two steps: the synthesized netlist against the RTL,
# guided by the synthesis stages, then the placed netlist against the synthesized one, register by
# register. The checker refuses paths through links and inputs in its own folder, so it runs in
# the real folder $(1) with its inputs one folder below.
define run_equivalence
	@echo "Equivalence of the placed netlist against the RTL"
	@rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --threads $(EQUIV_THREADS) \
	  --all-boxes --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; false)
	@cp $(NETLIST) $(1)/in/synth.v
	@cp -r $(EQUIV_HINTS) $(1)/in/stages
	EQUIV_NETLIST=$(1)/in/placed.v laypnr -exit -no_init -no_splash -log $(1)/placed.log \
	  tools/equivalence_netlist.tcl > /dev/null || (tail -20 $(1)/placed.log; false)
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(LIB_FILES:%='%',)]" | sed 's/,]/]/; s/,'"'"'/, '"'"'/g'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, adc_clk, spi_sclk]"; \
	  echo "control_rule: off"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'synthesis.json'"; \
	  echo "log_file: 'synthesis.log'"; } > $(1)/synthesis.yaml
	@{ echo "input_paths: [in/synth.v, in/placed.v]"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(LIB_FILES:%='%',)]" | sed 's/,]/]/; s/,'"'"'/, '"'"'/g'; \
	  echo "registers: paired"; \
	  echo "clock: [clk, adc_clk, spi_sclk]"; \
	  echo "control_rule: off"; \
	  echo "logic_that_cancels: allow"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'layout.json'"; \
	  echo "log_file: 'layout.log'"; } > $(1)/layout.yaml
	cd $(1) && eqcheck --config layout.yaml
	cd $(1) && eqcheck --config synthesis.yaml
endef

# Simulator command for testbench runs
SIMULATE = poppy sim
