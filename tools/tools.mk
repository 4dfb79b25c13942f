# Tool commands behind the flow's steps. Only this folder names the tools.

THREADS ?= 8
comma := ,

# Synthesis: $(call synthesize,top,result folder,constraints,sources)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4)

# Layout: $(call layout,script)
# The hook file adds the router's own options to the OpenROAD commands of the layout scripts.
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit $(1)

# GDS merge in KLayout's Python module: $(call merge_gds,layout.def,layout.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
merge_gds = $(KLAYOUT_PYTHON) scripts/merge_gds.py $(1) $(2)

# Gate-level simulation without delays: $(call gate_simulate,top,sources and plusargs)
gate_simulate = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify --top $(1) $(2)

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real build
# folder with its inputs one level down. Scan is held off, and the scan outputs leave both designs.
EQUIVALENCE_DIR = $(BUILD)/eqcheck
EQUIVALENCE_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib*)) \
    $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: equivalence
equivalence: $(PLACED) $(NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	    -o $(EQUIVALENCE_DIR)/in/ref.v --findings $(EQUIVALENCE_DIR)/findings.txt $(RTL_INCLUDES) $(RTL_FILES) \
	    > $(LOGS)/eqcheck_ref.log 2>&1
	EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/in/placed.v $(call layout,flow/netlist.tcl) > $(LOGS)/eqcheck_netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; exit $$status

# Warnings of the layout tool's timer for an SDC name that matches nothing
sdc_unmatched = grep -E '^\[WARNING STA-0366\]' $(1)

# Layout scripts of the hand-off views, with the hooks that add the router's own steps for them
view_layout = LAYOUT_HOOKS=tools/view_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit $(1)

# Warnings of the layout tool's timer, read from standard input
timer_warnings = grep -E '^\[WARNING [A-Z]+-[0-9]+\]'
