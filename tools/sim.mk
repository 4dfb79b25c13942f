# Testbench runs in Poppy and Verilator, the four-state check and the LANES checks

SIM_SAVED_GOAL := $(.DEFAULT_GOAL)

SIM_RTL     ?= rtl/imd_pkg.sv $(filter-out rtl/imd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS  := $(sort $(wildcard models/*.v))
SIM_BENCH   := tb/imd_tb_pkg.sv tb/imd_tb_stream.sv tb/imd_tb_monitor.sv tb/imd_tb_ahb.sv tb/mataura_imd_tb.sv
SIM_TOP     := mataura_imd_tb
SIM_PERIOD  ?= 0.909
SIM_THREADS ?= 4
SIM_BUILD   ?= $(BUILD)/bench
# A run is named by its plusargs, joined with commas
SIM_RUNS    ?= test=workload test=stalls test=stalls,seed=2 test=pictures test=core_reset test=ahb_reset test=regs \
               test=edges test=mixed,seed=1 test=mixed,seed=2 test=mixed,seed=3 test=release

# A run passes when its last line of its own is BENCH PASS. Verilator's
# closing report lines start with "- " and are skipped.
define sim_judge
if [ $$rc -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then result=PASS; \
else result=FAIL; status=1; fi; \
figure=$$(grep '^FIGURE cycles_per_cu' $$log | cut -d' ' -f3 || true); \
printf '%-22s %s %7.2f s %s\n' $$run $$result $$(awk "BEGIN { print $$end - $$start }") "$${figure:+cycles_per_cu $$figure}"; \
if [ $$result = FAIL ]; then grep -m 3 -A 2 'BENCH FAIL' $$log | sed 's/^/    /' || true; fi
endef

# Verilator
SIM_VERILATOR_DIR := $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN := $(SIM_VERILATOR_DIR)/V$(SIM_TOP)

$(SIM_VERILATOR_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_TOP) -Mdir $(SIM_VERILATOR_DIR) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	  > $(SIM_VERILATOR_DIR)/build.log 2>&1 || (tail -n 30 $(SIM_VERILATOR_DIR)/build.log; exit 1)

.PHONY: sim-verilator-build sim-verilator sim sim-xcheck sim-lanes

sim-verilator-build: $(SIM_VERILATOR_BIN)

sim-verilator: $(SIM_VERILATOR_BIN)
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_VERILATOR_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  rc=0; $(SIM_VERILATOR_BIN) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) > $$log 2>&1 || rc=$$?; \
	  end=$$(date +%s.%N); \
	  $(sim_judge); \
	done; \
	printf 'all runs %.2f s\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	exit $$status

# Poppy compiles and runs each run, in four states
SIM_POPPY_DIR := $(SIM_BUILD)/poppy
SIM_POPPY     := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
                 --cache $(SIM_POPPY_DIR)/cache --top $(SIM_TOP) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# Lint with Verilator's rules, without a run: $(call sim_lint,top,sources)
sim_lint = poppy elab --lint-only -W all --verilator-lints --threads 1 --timescale 1ns/1ps --top $(1) $(2)

sim:
	@mkdir -p $(SIM_POPPY_DIR); status=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_POPPY_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  rc=0; $(SIM_POPPY) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) > $$log 2>&1 || rc=$$?; \
	  end=$$(date +%s.%N); \
	  $(sim_judge); \
	done; \
	exit $$status

# No control output may be X or Z once each reset has acted. The bench
# checks every ready, dec_valid, hreadyout and hresp at each clock edge.
# SIM_XCHECK_ARGS adds plusargs, such as +revision=2 for the dual-hypothesis revision.
SIM_XCHECK_ARGS ?=
sim-xcheck:
	@mkdir -p $(SIM_POPPY_DIR); status=0; run=xcheck; log=$(SIM_POPPY_DIR)/xcheck.log; \
	start=$$(date +%s.%N); \
	rc=0; $(SIM_POPPY) +test=smoke $(SIM_XCHECK_ARGS) +period_ns=$(SIM_PERIOD) > $$log 2>&1 || rc=$$?; \
	end=$$(date +%s.%N); \
	$(sim_judge); \
	exit $$status

# LANES from 6 to 8 elaborate, 9 must be refused
SIM_LANES_DIR := $(SIM_BUILD)/lanes

sim-lanes:
	@mkdir -p $(SIM_LANES_DIR); status=0; \
	for lanes in 6 7 8 9; do \
	  log=$(SIM_LANES_DIR)/lanes$$lanes.log; \
	  rc=0; poppy sim --threads 1 --timescale 1ns/1ps --top mataura_imd -G LANES=$$lanes \
	    $(SIM_RTL) $(SIM_MODELS) > $$log 2>&1 || rc=$$?; \
	  if [ $$lanes -le 8 ]; then want=0; else want=1; fi; \
	  if { [ $$want -eq 0 ] && [ $$rc -eq 0 ]; } || { [ $$want -eq 1 ] && [ $$rc -ne 0 ]; }; then \
	    echo "LANES=$$lanes $$( [ $$rc -eq 0 ] && echo accepted || echo refused ) as expected"; \
	  else \
	    echo "LANES=$$lanes $$( [ $$rc -eq 0 ] && echo accepted || echo refused ), which is wrong"; \
	    tail -n 5 $$log | sed 's/^/    /'; status=1; \
	  fi; \
	done; \
	exit $$status

# Workload and one mixed run at each legal LANES, in Verilator with the
# bench's LANES set on the command line and passed on to the design, which
# BENCH_SETS_LANES turns on. Cases for 6 and 7 carry the suffix _lanes6 and
# _lanes7, those for 8 have none.
SIM_LANES_RUNS ?= test=workload,case=workload test=mixed,seed=1,case=pictures

$(SIM_BUILD)/verilator_lanes%/V$(SIM_TOP): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(@D)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+BENCH_SETS_LANES -GLANES=$* --top-module $(SIM_TOP) -Mdir $(@D) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	  > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

.PHONY: sim-lanes-runs

sim-lanes-runs: $(foreach lanes,6 7 8,$(SIM_BUILD)/verilator_lanes$(lanes)/V$(SIM_TOP))
	@status=0; \
	for lanes in 6 7 8; do \
	  if [ $$lanes -eq 8 ]; then suffix=; else suffix=_lanes$$lanes; fi; \
	  for base in $(SIM_LANES_RUNS); do \
	    run=lanes=$$lanes,$$base$$suffix; \
	    log=$(SIM_BUILD)/verilator_lanes$$lanes/$$base$$suffix.log; \
	    start=$$(date +%s.%N); \
	    rc=0; $(SIM_BUILD)/verilator_lanes$$lanes/V$(SIM_TOP) $$(echo "+$$base$$suffix" | sed 's/,/ +/g') \
	      +period_ns=$(SIM_PERIOD) > $$log 2>&1 || rc=$$?; \
	    end=$$(date +%s.%N); \
	    $(sim_judge); \
	  done; \
	done; \
	exit $$status

# Dual-hypothesis revision in Verilator, on the patched copy of the revision's RTL (the 32-bit-bank derivative's in
# its own source folder): the runs of design_dual.json, then every base run not among them with the ID of
# revision 2, since that revision must decide base cases as the base does.
SIM_DUAL_RTL = $(DUAL_DIR)/rtl/imd_pkg.sv $(filter-out $(DUAL_DIR)/rtl/imd_pkg.sv,$(sort $(wildcard $(DUAL_DIR)/rtl/*.sv)))
SIM_DUAL_RUNS = $(shell python3 -c 'import json; \
  name = lambda args: ",".join(word.lstrip("+") for word in args.split()); \
  runs = [name(args) for args in json.load(open("design_dual.json"))["bench"]["plusargs"]]; \
  runs += [name(args + " +revision=2") for args in json.load(open("design.json"))["bench"]["plusargs"]]; \
  print(" ".join(dict.fromkeys(runs)))')

.PHONY: sim-dual

sim-dual: dual-rtl
	@[ -n "$(SIM_DUAL_RUNS)" ] || { echo "no runs read from design_dual.json"; exit 1; }
	@$(MAKE) --no-print-directory sim-verilator SIM_BUILD=$(BUILD)/dual_bench SIM_RTL="$(SIM_DUAL_RTL)" \
	  SIM_RUNS="$(SIM_DUAL_RUNS)"

# Commit handshake bench, one run for each power-up value of the handshake and the acknowledge, so that each
# starts from time 0. A run is short, so one thread apiece keeps it inside any CI lane's count.
SIM_COMMIT_BENCH := tb/imd_tb_pkg.sv tb/imd_tb_stream.sv tb/imd_commit_tb.sv
SIM_COMMIT_RUNS ?= $(foreach handshake,0 1 2 3,$(foreach acknowledge,0 1,handshake=$(handshake),acknowledge=$(acknowledge)))

# $(call sim_commit,build folder,RTL files)
define sim_commit
@mkdir -p $(1); status=0; total_start=$$(date +%s.%N); \
for run in $(SIM_COMMIT_RUNS); do \
  log=$(1)/$$run.log; \
  start=$$(date +%s.%N); \
  rc=0; poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps --cache $(1)/cache --top imd_commit_tb \
    $(2) $(SIM_MODELS) $(SIM_COMMIT_BENCH) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) > $$log 2>&1 || rc=$$?; \
  end=$$(date +%s.%N); \
  $(sim_judge); \
done; \
printf 'all runs %.2f s\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
exit $$status
endef

.PHONY: sim-commit sim-commit-dual

sim-commit: $(SIM_RTL) $(SIM_COMMIT_BENCH)
	$(call sim_commit,$(BUILD)/commit,$(SIM_RTL))

sim-commit-dual: dual-rtl $(SIM_COMMIT_BENCH)
	$(call sim_commit,$(BUILD)/dual_commit,$(SIM_DUAL_RTL))

.DEFAULT_GOAL := $(SIM_SAVED_GOAL)
