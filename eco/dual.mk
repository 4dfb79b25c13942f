# Dual-hypothesis revision: the base's sources of the release (the frozen rtl/, from release 1.2 with its own
# patch) with eco/dual_hypothesis.patch applied

DUAL_DIR     := $(SOURCE_ROOT)/dual
DUAL_PATCH   := eco/dual_hypothesis.patch
DUAL_SOURCES := $(sort $(BASE_RTL))
DUAL_RTL     := $(addprefix $(DUAL_DIR)/rtl/,$(notdir $(DUAL_SOURCES)))
DUAL_SIM_RTL := $(addprefix $(DUAL_DIR)/rtl/,$(notdir $(SIM_RTL)))
DUAL_EDIT    := $(DUAL_DIR)/edit

.PHONY: dual-rtl dual-edit dual-patch dual-lint dual-sim-base dual-sim-cases dual-sim-lanes dual-unit dual-unit-bad

# Patched copy
# The patch must apply without fuzz, so a change to rtl/ under its context stops here.
INPUTS_dual_rtl := $(DUAL_PATCH) $(DUAL_SOURCES)
WORDS_dual_rtl := $(DUAL_SOURCES)
dual-rtl: $(DUAL_RTL)
$(DUAL_RTL) &: $(STAMPS)/dual_rtl.sha
	rm -rf $(DUAL_DIR)/rtl
	mkdir -p $(DUAL_DIR)/rtl
	cp $(DUAL_SOURCES) $(DUAL_DIR)/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -r - -d $(DUAL_DIR) < $(DUAL_PATCH)

# Work copy: a/ holds rtl/ as it was taken, b/ the patched files to edit
dual-edit: $(DUAL_RTL)
	if [ -e $(DUAL_EDIT) ]; then echo "$(DUAL_EDIT) exists, remove it to start again from the patch"; exit 1; fi
	mkdir -p $(DUAL_EDIT)/a $(DUAL_EDIT)/b
	cp -r $(BASE_RTL_DIR) $(DUAL_EDIT)/a/rtl
	cp -r $(DUAL_DIR)/rtl $(DUAL_EDIT)/b/rtl

dual-patch:
	test -d $(DUAL_EDIT)/a/rtl && test -d $(DUAL_EDIT)/b/rtl
	{ echo "Dual-hypothesis revision of rtl/, written by make dual-patch"; \
	  cd $(DUAL_EDIT) && { diff -ruN a/rtl b/rtl || [ $$? -eq 1 ]; }; } \
	  | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' > $(DUAL_PATCH).new
	mv $(DUAL_PATCH).new $(DUAL_PATCH)
	git apply --numstat $(DUAL_PATCH)

# Lint
# The waivers are the base's own findings. The base RTL fails this lint, because it leaves d_fwd2, ENABLE[8]
# and mode 6 unread.
DUAL_LOGS := $(DUAL_DIR)/logs
dual-lint: $(DUAL_RTL)
	@mkdir -p $(DUAL_LOGS)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) eco/dual_lint.vlt $(DUAL_SIM_RTL) $(SIM_MODELS) \
	  > $(DUAL_LOGS)/lint_verilator.log 2>&1 || { cat $(DUAL_LOGS)/lint_verilator.log; exit 1; }
	$(call sim_lint,$(TOP),$(DUAL_SIM_RTL) $(SIM_MODELS)) > $(DUAL_LOGS)/lint_simulator.log 2>&1 \
	  || { cat $(DUAL_LOGS)/lint_simulator.log; exit 1; }
	@echo "dual RTL lints clean in Verilator and the simulator"

# Base testbench on the dual RTL
DUAL_SIM := SIM_RTL="$(DUAL_SIM_RTL)" SIM_BUILD=$(BUILD)/dual_bench
DUAL_CASE_RUNS := test=workload,case=dual_workload test=pictures,case=dual_pictures test=edges,case=dual_edges

dual-sim-base: $(DUAL_RTL)
	$(MAKE) --no-print-directory sim-verilator $(DUAL_SIM)

dual-sim-cases: $(DUAL_RTL)
	$(MAKE) --no-print-directory sim-verilator $(DUAL_SIM) SIM_RUNS="$(DUAL_CASE_RUNS)"

dual-sim-lanes: $(DUAL_RTL)
	$(MAKE) --no-print-directory sim-lanes $(DUAL_SIM)

# Unit bench of the candidate generator's dual steps
DUAL_UNIT_DIR := $(BUILD)/dual_unit
DUAL_UNIT_RTL := imd_pkg.sv imd_icg.sv imd_scale.sv imd_cand.sv
DUAL_UNIT_BENCH := eco/imd_cand_dual_tb.sv

# $(call dual_unit,folder with the RTL,build folder)
dual_unit = mkdir -p $(2) && verilator --binary --timing --assert -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal \
  -Wno-lint -Wno-style --top-module imd_cand_dual_tb -Mdir $(2) $(addprefix $(1)/,$(DUAL_UNIT_RTL)) \
  models/asap7_cells.v $(DUAL_UNIT_BENCH) > $(2)/build.log 2>&1 && $(2)/Vimd_cand_dual_tb > $(2)/run.log 2>&1

dual-unit: $(DUAL_RTL) $(DUAL_UNIT_BENCH)
	$(call dual_unit,$(DUAL_DIR)/rtl,$(DUAL_UNIT_DIR)) || { tail -n 20 $(DUAL_UNIT_DIR)/*.log; exit 1; }
	grep '^steps checked\|^sym_done' $(DUAL_UNIT_DIR)/run.log
	grep -v '^- ' $(DUAL_UNIT_DIR)/run.log | tail -n 1 | grep -x 'UNIT PASS'

# The same bench on a copy whose refinement always negates, as the base does, must fail.
dual-unit-bad: $(DUAL_RTL) $(DUAL_UNIT_BENCH)
	rm -rf $(DUAL_UNIT_DIR)_bad
	mkdir -p $(DUAL_UNIT_DIR)_bad/rtl
	cp $(DUAL_DIR)/rtl/*.sv $(DUAL_UNIT_DIR)_bad/rtl/
	sed -i 's/launch_negate = !dual;/launch_negate = 1'"'"'b1;/' $(DUAL_UNIT_DIR)_bad/rtl/imd_cand.sv
	! cmp -s $(DUAL_DIR)/rtl/imd_cand.sv $(DUAL_UNIT_DIR)_bad/rtl/imd_cand.sv
	if $(call dual_unit,$(DUAL_UNIT_DIR)_bad/rtl,$(DUAL_UNIT_DIR)_bad/build); then \
	  echo "the unit bench passed a refinement that negates in dual CUs"; exit 1; fi
	grep -m 3 'UNIT FAIL\|mismatch' $(DUAL_UNIT_DIR)_bad/build/run.log
