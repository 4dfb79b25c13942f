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

# Equivalence of a layout's netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real build
# folder with its inputs one level down. Scan is held off, and the scan outputs leave both designs.
# By default the placed layout is proved against the revision's RTL, with its own synthesis stages as hints; a
# metal-only revision, which has no synthesis of its own, takes its base's and its dual revision's stages.
# Another layout, RTL list, hint folders or result folder can be given, such as the routed dual revisions:
#   make equivalence REVISION=dual EQUIVALENCE_LAYOUT=build/dual/layout/final.odb
#   make equivalence-routed REVISION=dual_narrow_metal
EQUIVALENCE_DIR ?= $(BUILD)/eqcheck
EQUIVALENCE_LAYOUT ?= $(PLACED)
EQUIVALENCE_RTL ?= $(RTL_INCLUDES) $(RTL_FILES)
EQUIVALENCE_HINTS ?= $(if $(METAL),$(METAL_BASE_BUILD)/synth/stages $(RELEASE_ROOT)/$(METAL_DUAL)/synth/stages,$(SYNTH_DIR)/stages)
EQUIVALENCE_BUDGET_S ?= 1800
EQUIVALENCE_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib*)) \
    $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Synthesis runs first only when its own stages are the hints.
EQUIVALENCE_NEEDS = $(EQUIVALENCE_LAYOUT) $(if $(filter $(SYNTH_DIR)/stages,$(EQUIVALENCE_HINTS)),$(NETLIST))
EQUIVALENCE_HINT_COUNT = $(words $(EQUIVALENCE_HINTS))
EQUIVALENCE_HINT_DIRS = $(foreach index,$(shell seq $(EQUIVALENCE_HINT_COUNT)),'in/hints$(index)')

# $(call equivalence_job,folder): reference, layout netlist, hints and job file
# The netlist script reads 8_place.odb in RESULTS_DIR, so the layout is linked under that name in a folder of
# the job's own.
define equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/layout
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/findings.txt $(EQUIVALENCE_RTL) > $(1)/ref.log 2>&1
	ln -s $$(realpath $(EQUIVALENCE_LAYOUT)) $(1)/layout/8_place.odb
	RESULTS_DIR=$(1)/layout EQUIVALENCE_NETLIST=$(1)/in/netlist.v $(call layout,flow/netlist.tcl) > $(1)/netlist.log 2>&1
	$(foreach index,$(shell seq $(EQUIVALENCE_HINT_COUNT)),cp -r $(word $(index),$(EQUIVALENCE_HINTS)) $(1)/in/hints$(index);)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(EQUIVALENCE_HINTS),echo "hints: [$(subst $(eval) ,$(comma) ,$(EQUIVALENCE_HINT_DIRS))]";) \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
endef

.PHONY: equivalence equivalence-bad equivalence-routed
equivalence: $(EQUIVALENCE_NEEDS)
	$(call equivalence_job,$(EQUIVALENCE_DIR))
	cd $$(realpath $(EQUIVALENCE_DIR)); status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    tail -5 run.log; exit $$status

# The routed netlist against the revision's RTL
equivalence-routed:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_LAYOUT=$(RESULTS_DIR)/final.odb EQUIVALENCE_DIR=$(BUILD)/eqcheck_routed

# The same job with two decision bits swapped in the netlist must not pass. The checker ends it with no answer
# (2) rather than as not equivalent (1), because no register pairing survives the swap, so either counts. A
# refused job or a checker that could not run (3 to 5) fails this target.
equivalence-bad: $(EQUIVALENCE_NEEDS)
	$(call equivalence_job,$(EQUIVALENCE_DIR)_bad)
	cp $(EQUIVALENCE_DIR)_bad/in/netlist.v $(EQUIVALENCE_DIR)_bad/netlist_unchanged.v
	sed -i -e 's/(dec_data\[0\])/(swapped_bit)/g' -e 's/(dec_data\[1\])/(dec_data[0])/g' \
	    -e 's/(swapped_bit)/(dec_data[1])/g' $(EQUIVALENCE_DIR)_bad/in/netlist.v
	! cmp -s $(EQUIVALENCE_DIR)_bad/netlist_unchanged.v $(EQUIVALENCE_DIR)_bad/in/netlist.v
	cd $$(realpath $(EQUIVALENCE_DIR)_bad); status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    tail -3 run.log; \
	    if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "the checker ended with $$status on two swapped outputs"; exit 1; fi

# Warnings of the layout tool's timer for an SDC name that matches nothing
sdc_unmatched = grep -E '^\[WARNING STA-0366\]' $(1)

# Layout scripts of the hand-off views, with the hooks that add the router's own steps for them
view_layout = LAYOUT_HOOKS=tools/view_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit $(1)

# Warnings of the layout tool's timer, read from standard input
timer_warnings = grep -E '^\[WARNING [A-Z]+-[0-9]+\]'
