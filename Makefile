# mataura_imd: synthesis to GDS

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

TOP := mataura_imd

# Releases and revisions
# RELEASE selects a release's sources, patches, flow settings and build folders; the newest is built in build/,
# older ones beside it, so that their layouts can be rebuilt and compared with their release runs.
#   1.0  base without spares (build/base_1.0, the frozen reference) and the relaid dual revision
#   1.1  base with spares, the drop as a metal-only change of it, and the relaid dual revision of 1.0
#   1.2  power and area recovery of the base, with both dual revisions built on it
# REVISION is base, dual (the dual-hypothesis RTL laid out afresh) or dual_metal (the drop as a metal-only change
# of the base's routed layout). Release 1.3 adds a 1.25 GHz speed grade of release 1.2's sources as two more
# revisions: fast (the base) and dual_fast (the dual revision laid out afresh), built in build/fast and
# build/dual_fast with RELEASE at 1.2.
RELEASE ?= 1.2
REVISION ?= base
GRADE := $(if $(filter fast dual_fast,$(REVISION)),fast)
ifneq ($(GRADE),)
ifneq ($(RELEASE),1.2)
$(error the 1.25 GHz grade builds on release 1.2's sources only)
endif
endif
# Release 1.4 adds a derivative of release 1.2's sources in a 2:1 outline for a two-engine SoC as two more revisions:
# contrib (the base) and dual_contrib (the dual revision laid out afresh), built in build/contrib and
# build/dual_contrib with RELEASE at 1.2, at the 1.1 GHz grade's constraints.
SLOT := $(if $(filter contrib dual_contrib,$(REVISION)),contrib)
ifneq ($(SLOT),)
ifneq ($(RELEASE),1.2)
$(error the derivative builds on release 1.2's sources only)
endif
endif
export SLOT
# Release 1.5 adds a derivative of release 1.2's sources with each window bank built from two fakeram7_256x32, in
# release 1.0's outline and pins, as two more revisions: narrow (the base) and dual_narrow (the dual revision laid
# out afresh), built in build/narrow and build/dual_narrow with RELEASE at 1.2. MEMORY names the memory set: empty
# for the 64-bit window macros, narrow for the 32-bit ones.
# Metal-only revisions: each is a dual-hypothesis drop in metal and via layers on a routed base, keyed by that base,
# the dual revision whose function and design file it takes, the memory set, and the release run whose layout the
# base must rebuild bit for bit before any mapping onto it (runs/released.sha256, by release). dual_metal changes the
# base of release 1.1 (r12) or of release 1.7 (r31), dual_narrow_metal release 1.7's narrow (r31).
METAL_REVISIONS := dual_metal dual_narrow_metal
METAL_BASE_dual_metal := base
METAL_DUAL_dual_metal := dual
METAL_MEMORY_dual_metal :=
METAL_BASE_RUN_dual_metal := $(if $(filter 1.1,$(RELEASE)),r12,r31)
METAL_BASE_dual_narrow_metal := narrow
METAL_DUAL_dual_narrow_metal := dual_narrow
METAL_MEMORY_dual_narrow_metal := narrow
METAL_BASE_RUN_dual_narrow_metal := r31
METAL := $(filter $(REVISION),$(METAL_REVISIONS))
METAL_BASE := $(METAL_BASE_$(METAL))
METAL_DUAL := $(METAL_DUAL_$(METAL))
METAL_BASE_RUN := $(METAL_BASE_RUN_$(METAL))
MEMORY := $(if $(METAL),$(METAL_MEMORY_$(METAL)),$(if $(filter narrow dual_narrow,$(REVISION)),narrow))
ifneq ($(MEMORY),)
ifneq ($(RELEASE),1.2)
$(error the 32-bit-bank derivative builds on release 1.2's sources only)
endif
endif
export MEMORY
# SRAM masters of the revision, for synthesis, equivalence and the GDS merge (the layout scripts take them from
# flow/config.tcl by MEMORY)
export MACRO_MASTERS := $(if $(MEMORY),fakeram7_256x32,fakeram_256x64) fakeregfile_64x64 fakeram7_128x64
# Locked limits of the grade or the derivative
LIMITS := signoff/$(TOP)$(if $(GRADE),_$(GRADE))$(if $(SLOT),_$(SLOT))$(if $(MEMORY),_$(MEMORY)).limits.toml
# Functional and shift constraints of the grade
FUNC_SDC := constraints/func$(if $(GRADE),_$(GRADE)).sdc
SHIFT_SDC := constraints/shift$(if $(GRADE),_$(GRADE)).sdc
export GRADE FUNC_SDC
ifeq ($(RELEASE),1.2)
RELEASE_ROOT := build
else ifeq ($(RELEASE),1.1)
RELEASE_ROOT := build/release_1.1
else ifeq ($(RELEASE),1.0)
RELEASE_ROOT := build/release_1.0
ifneq ($(METAL),)
$(error release 1.0 has no metal-only revision)
endif
else
$(error RELEASE is 1.0, 1.1 or 1.2)
endif
# Spares are in the base from release 1.1 on, and in both revisions of the 1.25 GHz grade and of the derivative;
# the relaid dual revision of the 1.1 GHz grade has none.
SPARES := $(if $(filter base fast dual_fast contrib dual_contrib narrow dual_narrow,$(REVISION)),$(if $(filter 1.0,$(RELEASE)),0,1),0)
BASE_BUILD := $(if $(filter 1.0,$(RELEASE)),build/base_1.0,$(RELEASE_ROOT))
ifeq ($(REVISION),base)
BUILD := $(BASE_BUILD)
DESIGN := design.json
SIGNOFF_CONFIG := signoff/mataura_imd.toml
else ifneq ($(METAL),)
BUILD := $(RELEASE_ROOT)/$(REVISION)
DESIGN := design_$(METAL_DUAL).json
SIGNOFF_CONFIG := signoff/mataura_imd_$(REVISION).toml
else
BUILD := $(RELEASE_ROOT)/$(REVISION)
DESIGN := design_$(REVISION).json
SIGNOFF_CONFIG := signoff/mataura_imd_$(REVISION).toml
endif
export RELEASE
# The build folder of a metal-only revision's base
METAL_BASE_BUILD := $(if $(METAL),$(if $(filter base,$(METAL_BASE)),$(BASE_BUILD),$(RELEASE_ROOT)/$(METAL_BASE)))

# Sources of the base: rtl/ as frozen, and from release 1.2 a copy of it with the release's own RTL patch. The
# dual change applies on top of the base's sources of its release. The 32-bit-bank derivative's copy, with its bank
# patch after release 1.2's, is kept apart in build/narrow_src.
RTL_SOURCES := rtl/imd_pkg.sv $(filter-out rtl/imd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SOURCE_ROOT := $(if $(MEMORY),$(RELEASE_ROOT)/$(MEMORY)_src,$(RELEASE_ROOT))
ifeq ($(RELEASE),1.2)
BASE_PATCH := eco/power_gating.patch $(if $(MEMORY),eco/$(MEMORY)_banks.patch)
BASE_RTL_DIR := $(SOURCE_ROOT)/rtl
ifeq ($(REVISION),base)
DESIGN := design_gated.json
endif
# The derivative's sources and clocks are release 1.2's base and dual revision's.
ifeq ($(REVISION),contrib)
DESIGN := design_gated.json
endif
ifeq ($(REVISION),dual_contrib)
DESIGN := design_dual.json
endif
else
BASE_PATCH :=
BASE_RTL_DIR := rtl
endif
BASE_RTL := $(RTL_SOURCES:rtl/%=$(BASE_RTL_DIR)/%)
SIM_RTL := $(BASE_RTL)
# The bench's clock in the grade's own simulations
ifneq ($(GRADE),)
SIM_PERIOD := 0.8
endif
export REVISION
SYNTH_DIR := $(BUILD)/synth
export RESULTS_DIR := $(BUILD)/layout
export REPORTS_DIR := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8

# Sources: the list of design.json once it exists
RTL_FILES ?= $(patsubst build/%,$(RELEASE_ROOT)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'))
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join("+incdir+" + d for d in json.load(open("$(DESIGN)")).get("inc") or []))')

FLOW_SETUP := flow/setup.tcl flow/config.tcl flow/hooks.tcl tools/layout_hooks.tcl
export NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED := $(RESULTS_DIR)/8_place.odb

include tools/tools.mk
include tools/sim.mk
include eco/dual.mk

.PHONY: all synth floorplan place timing congestion check-floorplan check-floorplan-bad check-placed check-placed-bad picture clean FORCE
.PHONY: scan-sim scan-sim-bad vt-share vt-share-bad
all: place

# Content stamps
# A stage runs again when the content of its inputs changes, not their dates. The stamp of a stage holds
# the sums of its input files and words, and is rewritten only when these change.
$(STAMPS)/%.sha: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(INPUTS_$*); echo '$(WORDS_$*)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Patched copy of the base's sources; the patch must apply without fuzz.
ifneq ($(BASE_PATCH),)
BASE_RTL_STAMP := $(SOURCE_ROOT)/stamps/base_rtl.sha
$(BASE_RTL_STAMP): $(BASE_PATCH) $(RTL_SOURCES) FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(BASE_PATCH) $(RTL_SOURCES) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(BASE_RTL) &: $(BASE_RTL_STAMP)
	rm -rf $(BASE_RTL_DIR)
	mkdir -p $(BASE_RTL_DIR)
	cp $(RTL_SOURCES) $(BASE_RTL_DIR)/
	for patch in $(BASE_PATCH); do patch -p1 --fuzz=0 --no-backup-if-mismatch -r - -d $(SOURCE_ROOT) < $$patch; done
.PHONY: base-rtl
base-rtl: $(BASE_RTL)
endif

# Synthesis
INPUTS_synth := tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)
WORDS_synth := $(TOP) $(RTL_INCLUDES) $(RTL_FILES)
synth: $(NETLIST)
ifeq ($(METAL),)
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D) $(LOGS) $(REPORTS_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(TOP),$(SYNTH_DIR),$(FUNC_SDC),$(RTL_INCLUDES) $(RTL_FILES)) > $(LOGS)/1_synth.log 2>&1
	tools/synth_summary.sh $(SYNTH_DIR) | tee $(REPORTS_DIR)/synth.rpt
endif

# Synthesis at other lane counts, with the same script and settings, for the plan's table of sizes
LANES_SYNTH := 6 7
.PHONY: synth-lanes
synth-lanes: $(foreach lanes,$(LANES_SYNTH),$(BUILD)/lanes$(lanes)/synth/$(TOP).v)
$(BUILD)/lanes%/synth/$(TOP).v: $(STAMPS)/synth.sha
	@mkdir -p $(@D) $(LOGS) $(REPORTS_DIR)
	rm -rf $(@D)/stages
	SYNTH_PARAMETERS=LANES=$* $(call synthesize,$(TOP),$(@D),$(FUNC_SDC),$(RTL_INCLUDES) $(RTL_FILES)) \
	    > $(LOGS)/1_synth_lanes$*.log 2>&1
	tools/synth_summary.sh $(@D) | tee $(REPORTS_DIR)/synth_lanes$*.rpt

# Layout stages, each from the database of the one before
define stage
INPUTS_$(2) := flow/$(2).tcl $(FLOW_SETUP) $(3)
WORDS_$(2) += RELEASE=$(RELEASE)
$(RESULTS_DIR)/$(1)_$(2).odb: $(STAMPS)/$(2).sha
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS)
	SPARES=$(SPARES) $$(call layout,flow/$(2).tcl) > $(LOGS)/$(1)_$(2).log 2>&1
endef
ifeq ($(METAL),)
$(eval $(call stage,2,floorplan,$(NETLIST) $(FUNC_SDC)))
$(eval $(call stage,3,scan,$(RESULTS_DIR)/2_floorplan.odb))
$(eval $(call stage,4,macros,$(RESULTS_DIR)/3_scan.odb))
$(eval $(call stage,5,pins,$(RESULTS_DIR)/4_macros.odb))
$(eval $(call stage,6,grid,$(RESULTS_DIR)/5_pins.odb))
$(eval $(call stage,7,stitch,$(RESULTS_DIR)/6_grid.odb))
$(eval $(call stage,8,place,$(RESULTS_DIR)/7_stitch.odb $(FUNC_SDC) flow/spares.tcl))
WORDS_place := SPARES=$(SPARES) RELEASE=$(RELEASE)

endif

floorplan: $(RESULTS_DIR)/6_grid.odb

# Placed timing
INPUTS_timing := flow/timing.tcl $(FLOW_SETUP) $(PLACED) $(FUNC_SDC)
timing: $(REPORTS_DIR)/placed_timing.rpt
$(REPORTS_DIR)/placed_timing.rpt: $(STAMPS)/timing.sha
	$(call layout,flow/timing.tcl) > $(LOGS)/9_timing.log 2>&1
	head -4 $@

# Trial global route for congestion
INPUTS_congestion := flow/congestion.tcl $(FLOW_SETUP) $(PLACED)
congestion: $(LOGS)/10_congestion.log
$(LOGS)/10_congestion.log: $(STAMPS)/congestion.sha
	$(call layout,flow/congestion.tcl) > $@.new 2>&1
	mv $@.new $@
	grep -E 'GRT-9011|Total  ' $@

place: $(PLACED) $(REPORTS_DIR)/placed_timing.rpt $(LOGS)/10_congestion.log

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED)
	CHECK_LAYOUT=$(PLACED) $(call layout,scripts/check_floorplan.tcl) 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^(ok|note|FAIL|FLOORPLAN)'

# The same check on the placed design spoiled by tests/cases/spoiled_floorplan.tcl must fail; the 32-bit-bank
# derivative's spoiled case adds its own faults (scripts/spoiled_floorplan_narrow.tcl).
FLOORPLAN_SPOILER := $(if $(MEMORY),scripts/spoiled_floorplan_$(MEMORY).tcl,tests/cases/spoiled_floorplan.tcl)
check-floorplan-bad: $(PLACED)
	if CHECK_LAYOUT=$(PLACED) CHECK_EDIT=$(FLOORPLAN_SPOILER) $(call layout,scripts/check_floorplan.tcl) \
	    > $(LOGS)/check_floorplan_bad.log 2>&1; then echo "the check passed a spoiled layout"; exit 1; fi
	grep -E '^(FAIL|FLOORPLAN)' $(LOGS)/check_floorplan_bad.log

# Placed netlist
PLACED_NETLIST := $(RESULTS_DIR)/8_place.v
$(PLACED_NETLIST): $(PLACED) flow/placed_netlist.tcl
	$(call layout,flow/placed_netlist.tcl) > $(LOGS)/8_place_netlist.log 2>&1

# Scan shift simulation of the placed netlist
# The kit models RVT cells only. The other flavors have the same functions, so the simulated copy of the
# netlist names every cell RVT.
SCAN_SIM := $(BUILD)/scan_sim
SCAN_SOURCES := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(addprefix models/,$(addsuffix .v,$(MACRO_MASTERS))) scripts/scan_shift_tb.sv
SCAN_CHAINS := +chains=$(REPORTS_DIR)/scan_chains.rpt

SCAN_NETLIST := $(if $(METAL),$(RESULTS_DIR)/final.v,$(PLACED_NETLIST))
$(SCAN_SIM)/netlist.v: $(SCAN_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)S?L /\1R /' $< > $@

scan-sim: $(SCAN_SIM)/netlist.v $(SCAN_SOURCES)
	status=0; $(call gate_simulate,scan_shift_tb,$(SCAN_SOURCES) $< $(SCAN_CHAINS)) > $(LOGS)/scan_sim.log 2>&1 || status=$$?; \
	grep -E '^chain |SCAN (PASS|FAIL)' $(LOGS)/scan_sim.log || tail -n 5 $(LOGS)/scan_sim.log; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(LOGS)/scan_sim.log

# The same simulation with chain 7 fed from scan_in[8] must fail.
$(SCAN_SIM)/netlist_bad.v: $(SCAN_SIM)/netlist.v
	sed 's/\.SI(scan_in\[7\])/.SI(scan_in[8])/' $< > $@
	if cmp -s $< $@; then echo "scan_in[7] drives no SI pin, so nothing was broken"; rm $@; exit 1; fi

scan-sim-bad: $(SCAN_SIM)/netlist_bad.v $(SCAN_SOURCES)
	if $(call gate_simulate,scan_shift_tb,$(SCAN_SOURCES) $< $(SCAN_CHAINS)) > $(LOGS)/scan_sim_bad.log 2>&1; then \
	    echo "the check passed a broken chain"; exit 1; fi
	grep -E '^chain .*FAIL|SCAN FAIL' $(LOGS)/scan_sim_bad.log

# Scan flops on and off the chains of the routed netlist
.PHONY: scan-census scan-census-bad
scan-census: $(RESULTS_DIR)/final.v
	scripts/scan_census.py $< $(SCAN_CHAIN_COUNT) > $(REPORTS_DIR)/scan_census.rpt || { tail -n 25 $(REPORTS_DIR)/scan_census.rpt; exit 1; }
	tail -n 1 $(REPORTS_DIR)/scan_census.rpt

# The same census on the netlist with one flop's scan input tied to scan_en must fail.
scan-census-bad: $(RESULTS_DIR)/final.v
	@mkdir -p $(BUILD)/scan_census
	awk '!done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); done = 1 } { print }' $< > $(BUILD)/scan_census/cut.v
	if cmp -s $< $(BUILD)/scan_census/cut.v; then echo "no SI pin was cut"; exit 1; fi
	if scripts/scan_census.py $(BUILD)/scan_census/cut.v $(SCAN_CHAIN_COUNT) > $(LOGS)/scan_census_bad.log; then \
	    echo "the census passed a cut chain"; exit 1; fi
	grep -E '^FAIL chain|SCAN CENSUS' $(LOGS)/scan_census_bad.log
SCAN_CHAIN_COUNT := 16

# SLVT share of the standard cells
VT_LAYOUT ?= $(RESULTS_DIR)/8_place.def
vt-share: $(VT_LAYOUT)
	scripts/vt_share.tcl $(VT_LAYOUT)

# The placed design with every RVT cell made SLVT must fail.
vt-share-bad: $(VT_LAYOUT)
	@mkdir -p $(BUILD)/vt_share
	sed -E 's/(_ASAP7_75t_)R /\1SL /' $(VT_LAYOUT) > $(BUILD)/vt_share/all_slvt.def
	if scripts/vt_share.tcl $(BUILD)/vt_share/all_slvt.def > $(LOGS)/vt_share_bad.log; then \
	    echo "the check passed a layout with its RVT cells made SLVT"; exit 1; fi
	tail -n 1 $(LOGS)/vt_share_bad.log

# Placed design: unconstrained endpoints, SDC names that match nothing, illegal macros, unconnected supplies
check-placed: $(PLACED)
	CHECK_SDC=$(FUNC_SDC) $(call layout,scripts/check_placed.tcl) > $(LOGS)/check_placed.log 2>&1 || { grep FAIL $(LOGS)/check_placed.log; exit 1; }
	if $(call sdc_unmatched,$(LOGS)/check_placed.log); then echo "FAIL SDC names that match nothing"; exit 1; fi
	grep 'PLACED CHECK' $(LOGS)/check_placed.log

# The same check must fail with a constraint on a port that does not exist.
check-placed-bad: $(PLACED)
	sed 's/get_ports wfill_ready\]/get_ports wfill_readiness]/' $(FUNC_SDC) > $(BUILD)/spoiled.sdc
	grep -q wfill_readiness $(BUILD)/spoiled.sdc
	if CHECK_SDC=$(BUILD)/spoiled.sdc $(call layout,scripts/check_placed.tcl) > $(LOGS)/check_placed_bad.log 2>&1 \
	    && ! $(call sdc_unmatched,$(LOGS)/check_placed_bad.log); then echo "the check passed a spoiled SDC"; exit 1; fi
	echo "check-placed fails on the spoiled SDC, as it must"

# What CI runs: the model tests, the function checks and the commit handshake bench of the base and dual RTL, and
# each family's base placed with its floorplan check, spoiled cases and early sign-off run; every routed layout is
# left to make signoff. The steps run in lanes side by side, each lane in build folders of its own and at its own
# pinned thread count, 15 in all: the base RTL's checks (build/signoff/function-base, build/commit), the dual RTL's
# (build/signoff/function-dual, build/dual, build/dual_commit),
# release 1.2's base (build/), the 1.25 GHz grade (build/fast), the 2:1 derivative (build/contrib) and the
# 32-bit-bank derivative (build/narrow, build/narrow_src). The sources that
# several lanes read are patched first, before the lanes start. Each step prints one line with its time, each lane
# its time, and the last line counts the steps.
SIGNOFF_CORES ?= 8
CI_LANES := rtl rtl_dual base fast contrib narrow
CI_LANE_rtl := model-test function sim-commit
CI_LANE_rtl_dual := function-dual dual-unit dual-unit-bad sim-commit-dual
CI_LANE_base := place check-placed check-placed-bad check-floorplan check-floorplan-bad equivalence early scan-sim \
    scan-sim-bad vt-share vt-share-bad sim-xcheck sim-lanes
CI_LANE_fast := place-fast check-floorplan-fast check-floorplan-bad-fast early-fast
CI_LANE_contrib := place-contrib check-floorplan-contrib check-floorplan-bad-contrib early-contrib
CI_LANE_narrow := place-narrow check-floorplan-narrow check-floorplan-bad-narrow early-narrow
CI_THREADS_rtl := 3
CI_THREADS_rtl_dual := 3
CI_THREADS_base := 3
CI_THREADS_fast := 2
CI_THREADS_contrib := 2
CI_THREADS_narrow := 2
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_LOGS := build/logs/ci
ci_comma := ,
ci_space := $(subst ,, )
# lane:threads:step,step,...
CI_SPECS := $(foreach lane,$(CI_LANES),$(lane):$(CI_THREADS_$(lane)):$(subst $(ci_space),$(ci_comma),$(strip $(CI_LANE_$(lane)))))

.PHONY: ci ci-sources model-test function function-dual early
# Patched sources that more than one lane reads
ci-sources:
	$(MAKE) --no-print-directory base-rtl
	$(MAKE) --no-print-directory dual-rtl
	$(MAKE) --no-print-directory base-rtl REVISION=narrow

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); start=$$(date +%s); \
	if $(MAKE) --no-print-directory ci-sources > $(CI_LOGS)/sources.log 2>&1; then \
	    echo "ok    sources ($$(( $$(date +%s) - start )) s)"; \
	else echo "FAIL  sources ($(CI_LOGS)/sources.log)"; tail -n 15 $(CI_LOGS)/sources.log | sed 's/^/      /'; exit 1; fi; \
	for spec in $(CI_SPECS); do \
	    IFS=: read -r lane threads steps <<< "$$spec"; steps=$${steps//,/ }; \
	    ( lane_start=$$(date +%s); \
	      for step in $$steps; do \
	          step_start=$$(date +%s); \
	          if $(MAKE) --no-print-directory $$step THREADS=$$threads SIGNOFF_CORES=$$threads > $(CI_LOGS)/$$step.log 2>&1; \
	          then result=ok; else result=FAIL; fi; \
	          echo "$$result $$step $$(( $$(date +%s) - step_start ))" >> $(CI_LOGS)/lane_$$lane.txt; \
	      done; \
	      echo "lane $$lane $$(( $$(date +%s) - lane_start ))" >> $(CI_LOGS)/lane_$$lane.txt ) & \
	done; \
	wait; passed=0; failed=0; \
	for lane in $(CI_LANES); do \
	    while read -r result step seconds; do \
	        if [ "$$result" = lane ]; then printf '      lane %-8s %5d s\n' $$step $$seconds; continue; fi; \
	        if [ "$$result" = ok ]; then printf 'ok    %-28s %5d s\n' $$step $$seconds; passed=$$((passed + 1)); \
	        else printf 'FAIL  %-28s %5d s (%s)\n' $$step $$seconds $(CI_LOGS)/$$step.log; \
	            tail -n 15 $(CI_LOGS)/$$step.log | sed 's/^/      /'; failed=$$((failed + 1)); fi; \
	    done < $(CI_LOGS)/lane_$$lane.txt; \
	done; \
	missing=$$(( $(words $(CI_STEPS)) - passed - failed )); \
	echo "$$passed passed, $$failed failed, $$missing not run, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$missing -eq 0

model-test:
	python3 -m pytest -q model

function: $(BASE_RTL)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-$(REVISION) -j $(SIGNOFF_CORES)

# The same checks on the dual-hypothesis revision's RTL and bench
function-dual: dual-rtl
	$(MAKE) --no-print-directory function REVISION=dual

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/8_place.def --out build/signoff/early-$(REVISION) -j $(SIGNOFF_CORES)

# The 1.25 GHz grade's base placed, its floorplan checked with its spoiled case, and its early run
.PHONY: place-fast check-floorplan-fast check-floorplan-bad-fast early-fast
place-fast:
	$(MAKE) --no-print-directory place REVISION=fast
check-floorplan-fast:
	$(MAKE) --no-print-directory check-floorplan REVISION=fast
check-floorplan-bad-fast:
	$(MAKE) --no-print-directory check-floorplan-bad REVISION=fast
early-fast:
	$(MAKE) --no-print-directory early REVISION=fast

# The derivative's base placed, its floorplan checked against the derivative's edges, and its early run
.PHONY: place-contrib check-floorplan-contrib check-floorplan-bad-contrib early-contrib
place-contrib:
	$(MAKE) --no-print-directory place REVISION=contrib
check-floorplan-contrib:
	$(MAKE) --no-print-directory check-floorplan REVISION=contrib
check-floorplan-bad-contrib:
	$(MAKE) --no-print-directory check-floorplan-bad REVISION=contrib
early-contrib:
	$(MAKE) --no-print-directory early REVISION=contrib

# The 32-bit-bank derivative's base placed, its floorplan checked with its spoiled case, and its early run
.PHONY: place-narrow check-floorplan-narrow check-floorplan-bad-narrow early-narrow function-narrow function-dual-narrow
place-narrow:
	$(MAKE) --no-print-directory place REVISION=narrow
check-floorplan-narrow:
	$(MAKE) --no-print-directory check-floorplan REVISION=narrow
check-floorplan-bad-narrow:
	$(MAKE) --no-print-directory check-floorplan-bad REVISION=narrow
early-narrow:
	$(MAKE) --no-print-directory early REVISION=narrow

# The function checks on the 32-bit-bank derivative's RTL of both revisions
function-narrow:
	$(MAKE) --no-print-directory function REVISION=narrow
function-dual-narrow:
	$(MAKE) --no-print-directory dual-rtl REVISION=dual_narrow
	$(MAKE) --no-print-directory function REVISION=dual_narrow

# Picture of the placed design
picture: $(BUILD)/pictures/mataura_imd.png
$(BUILD)/pictures/mataura_imd.png: $(RESULTS_DIR)/8_place.def scripts/layout_picture.py
	scripts/layout_picture.py $< $@ > $(LOGS)/picture.log 2>&1
	grep -E 'bytes|highlight' $(LOGS)/picture.log

$(RESULTS_DIR)/8_place.def: $(PLACED)

# Picture of the routed layout, titled with the run and commit. The routed DEF is no prerequisite, so that
# a picture never starts the flow.
.PHONY: picture-routed
picture-routed:
	test -f $(RESULTS_DIR)/final.def || { echo "picture-routed: $(RESULTS_DIR)/final.def is missing"; exit 1; }
	test -n "$(PICTURE_RUN)" || { echo "picture-routed: name the run, e.g. PICTURE_RUN=r06"; exit 1; }
	@mkdir -p $(LOGS)
	$(KLAYOUT_PYTHON) scripts/layout_routed_picture.py $(RESULTS_DIR)/final.def $(PICTURE_OUT) --netlist $(NETLIST) \
	    --revision $(REVISION) $(if $(PICTURE_SPARE_USE),--spare-use $(PICTURE_SPARE_USE)) \
	    --run $(PICTURE_RUN) --commit $$(git rev-parse --short HEAD) > $(LOGS)/picture_routed.log 2>&1 \
	    || { tail -20 $(LOGS)/picture_routed.log; exit 1; }
	grep -E '^cells outside|^used spares' $(LOGS)/picture_routed.log
	tail -1 $(LOGS)/picture_routed.log

# Pin table of the hand-off note. Like the picture, it reads the routed DEF without asking for it.
.PHONY: pin-table pin-table-bad
# The derivative's table is doc/pin_table_contrib.rst.
PIN_TABLE_SOURCES := $(FUNC_SDC) $(LIMITS)
PIN_TABLE := doc/pin_table$(if $(SLOT),_$(SLOT)).rst
pin-table:
	test -f $(RESULTS_DIR)/final.def || { echo "pin-table: $(RESULTS_DIR)/final.def is missing"; exit 1; }
	scripts/pin_table.py $(RESULTS_DIR)/final.def $(PIN_TABLE_SOURCES) $(PIN_TABLE)

# The table must fail on the routed pins with dec_ready moved into the die, and on a DEF without its PINS section.
pin-table-bad:
	test -f $(RESULTS_DIR)/final.def || { echo "pin-table-bad: $(RESULTS_DIR)/final.def is missing"; exit 1; }
	@mkdir -p $(BUILD)/pin_table
	sed -e '/^    - dec_ready /,/;/ s/FIXED ( [0-9]* [0-9]* )/FIXED ( 100000 50000 )/' -e '/^END PINS/q' \
	    $(RESULTS_DIR)/final.def > $(BUILD)/pin_table/moved_pin.def
	grep -q 'FIXED ( 100000 50000 )' $(BUILD)/pin_table/moved_pin.def
	sed '/^PINS /,/^END PINS/d' $(BUILD)/pin_table/moved_pin.def > $(BUILD)/pin_table/no_pins.def
	for layout in moved_pin no_pins; do \
	    if scripts/pin_table.py $(BUILD)/pin_table/$$layout.def $(PIN_TABLE_SOURCES) $(BUILD)/pin_table/$$layout.rst 2>&1; then \
	        echo "the pin table passed $$layout.def"; exit 1; fi; \
	done

# Clock trees and routing
.PHONY: cts route finish gds layout clock-report
CORNERS_SETUP := flow/corners.tcl flow/config.tcl flow/hooks.tcl tools/layout_hooks.tcl
FINAL := $(RESULTS_DIR)/final.odb
ifeq ($(METAL),)
$(eval $(call stage,9,cts,$(CORNERS_SETUP) $(PLACED) $(FUNC_SDC) flow/scan_order.tcl))
$(eval $(call stage,10,route,$(CORNERS_SETUP) $(RESULTS_DIR)/9_cts.odb $(FUNC_SDC)))
cts: $(RESULTS_DIR)/9_cts.odb
route: $(RESULTS_DIR)/10_route.odb

# Pins on the metal-only change's paths in release 1.2's base: the change derived from the two synthesized
# netlists on the routed (not yet finished) base, whose cells the finish only swaps. The threshold recovery of
# the finish leaves their cones as they are, so that the change meets timing on the base as it would without it.
ifeq ($(RELEASE)$(REVISION),1.2base)
TAPS_DIR := $(BUILD)/taps
RECOVERY_TAPS := $(TAPS_DIR)/taps.txt
$(TAPS_DIR)/dual_synth.v: FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory REVISION=dual synth
	cmp -s $(RELEASE_ROOT)/dual/synth/$(TOP).v $@ || cp $(RELEASE_ROOT)/dual/synth/$(TOP).v $@
INPUTS_taps := eco/derive_patch.py eco/netlist.py $(NETLIST) $(TAPS_DIR)/dual_synth.v $(RESULTS_DIR)/10_route.odb
$(RECOVERY_TAPS): $(STAMPS)/taps.sha
	python3 eco/derive_patch.py $(NETLIST) $(TAPS_DIR)/dual_synth.v $(TAPS_DIR)/patch.json \
	    --layout $(RESULTS_DIR)/10_route.def --taps $@ > $(LOGS)/eco_taps.log 2>&1 || { tail -n 5 $(LOGS)/eco_taps.log; exit 1; }
	tail -n 1 $(LOGS)/eco_taps.log
else
RECOVERY_TAPS :=
endif

# Fill and the final database, DEF, netlist and parasitics
INPUTS_finish := flow/finish.tcl flow/vt_recovery.tcl $(CORNERS_SETUP) $(RESULTS_DIR)/10_route.odb $(FUNC_SDC) \
    $(RECOVERY_TAPS)
WORDS_finish := SPARES=$(SPARES) RELEASE=$(RELEASE)
finish: $(FINAL)
$(FINAL): $(STAMPS)/finish.sha
	SPARES=$(SPARES) RECOVERY_TAPS=$(RECOVERY_TAPS) $(call layout,flow/finish.tcl) > $(LOGS)/11_finish.log 2>&1
	grep -E 'check_drc:|ANT-0002' $(LOGS)/11_finish.log
$(RESULTS_DIR)/final.def: $(FINAL)
endif

# GDS with the kit's cell layouts
INPUTS_gds := scripts/merge_gds.py $(RESULTS_DIR)/final.def
gds: $(RESULTS_DIR)/final.gds
$(RESULTS_DIR)/final.gds: $(STAMPS)/gds.sha
	$(call merge_gds,$(RESULTS_DIR)/final.def,$@) > $(LOGS)/12_gds.log 2>&1
	tail -1 $(LOGS)/12_gds.log

layout: gds

# Clock arrivals at the registers, port registers and SRAMs; CLOCK_LAYOUT may name a later database.
CLOCK_LAYOUT ?= $(RESULTS_DIR)/9_cts.odb
INPUTS_clock_report := scripts/clock_report.tcl $(CORNERS_SETUP) $(CLOCK_LAYOUT) $(FUNC_SDC)
WORDS_clock_report := $(CLOCK_LAYOUT)
clock-report: $(REPORTS_DIR)/clock.rpt
$(REPORTS_DIR)/clock.rpt: $(STAMPS)/clock_report.sha
	CLOCK_LAYOUT=$(CLOCK_LAYOUT) $(call layout,scripts/clock_report.tcl) > $(LOGS)/clock_report.log 2>&1
	cat $@

# Hold at the SRAMs' inputs at FF by pin kind and launching unit, for the run records: by default on the tree's
# database before its repair (scripts/sram_hold.tcl).
SRAM_HOLD_LAYOUT ?= $(RESULTS_DIR)/9_cts_unrepaired.odb
.PHONY: sram-hold
sram-hold:
	test -f $(SRAM_HOLD_LAYOUT) || { echo "sram-hold: $(SRAM_HOLD_LAYOUT) is missing"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	SRAM_HOLD_LAYOUT=$(SRAM_HOLD_LAYOUT) SRAM_HOLD_OUT=$(REPORTS_DIR)/sram_hold.tsv \
	    $(call layout,scripts/sram_hold.tcl) > $(LOGS)/sram_hold.log 2>&1 || { tail -n 5 $(LOGS)/sram_hold.log; exit 1; }
	sed -n '/^SRAM_HOLD/,$$p' $(LOGS)/sram_hold.log | grep -v '^$$' | tee $(REPORTS_DIR)/sram_hold.rpt

# Hold buffers in the chains that drive the SRAMs' input pins, by SRAM master, from a DEF (by default the routed one)
SRAM_HOLD_DEF ?= $(RESULTS_DIR)/final.def
.PHONY: sram-hold-buffers
sram-hold-buffers:
	@mkdir -p $(REPORTS_DIR)
	scripts/sram_hold_buffers.py $(SRAM_HOLD_DEF) | tee $(REPORTS_DIR)/sram_hold_buffers.rpt

# Setup endpoints at SS by class for the run records: by default the failing ones of the tree's database before
# its repair; CLASS_LAYOUT, CLASS_SPEF and CLASS_SLACK (ps) may name another database, its parasitics and a bound.
# A placed database (8_place*) is timed with ideal clocks.
CLASS_LAYOUT ?= $(RESULTS_DIR)/9_cts_unrepaired.odb
CLASS_SPEF ?=
CLASS_SLACK ?= 0
CLASS_NAME ?= $(basename $(notdir $(CLASS_LAYOUT)))
CLASS_CLOCKS ?= $(if $(filter 8_place%,$(notdir $(CLASS_LAYOUT))),ideal,propagated)
.PHONY: endpoint-classes endpoint-classes-bad
endpoint-classes:
	test -f $(CLASS_LAYOUT) || { echo "endpoint-classes: $(CLASS_LAYOUT) is missing"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	CLASS_LAYOUT=$(CLASS_LAYOUT) CLASS_SPEF=$(CLASS_SPEF) CLASS_SLACK=$(CLASS_SLACK) CLASS_CLOCKS=$(CLASS_CLOCKS) \
	    CLASS_OUT=$(REPORTS_DIR)/endpoints_$(CLASS_NAME).tsv $(call layout,scripts/endpoint_classes.tcl) \
	    > $(LOGS)/endpoints_$(CLASS_NAME).log 2>&1 || { tail -n 5 $(LOGS)/endpoints_$(CLASS_NAME).log; exit 1; }
	grep '^ENDPOINTS' $(LOGS)/endpoints_$(CLASS_NAME).log
	scripts/endpoint_classes.py $(REPORTS_DIR)/endpoints_$(CLASS_NAME).tsv --title "$(REVISION) $(CLASS_NAME)" \
	    | tee $(REPORTS_DIR)/endpoints_$(CLASS_NAME).rpt

# The classes must fail on the table with one row cut short.
endpoint-classes-bad:
	test -f $(REPORTS_DIR)/endpoints_$(CLASS_NAME).tsv || { echo "endpoint-classes-bad: run endpoint-classes first"; exit 1; }
	@mkdir -p $(BUILD)/endpoint_classes
	awk -F '\t' 'NR == 2 { NF = 9 } 1' OFS='\t' $(REPORTS_DIR)/endpoints_$(CLASS_NAME).tsv > $(BUILD)/endpoint_classes/cut.tsv
	if scripts/endpoint_classes.py $(BUILD)/endpoint_classes/cut.tsv > $(BUILD)/endpoint_classes/cut.log 2>&1; then \
	    echo "the classes passed a row cut short"; exit 1; fi
	cat $(BUILD)/endpoint_classes/cut.log

# Figures of the placed layout for the run records: wire length between the bank groups and the centre units, and
# the peak cell density (scripts/placement_figures.tcl); GROUP_LAYOUT may name another database.
GROUP_LAYOUT ?= $(PLACED)
.PHONY: placement-figures placement-figures-bad
placement-figures:
	test -f $(GROUP_LAYOUT) || { echo "placement-figures: $(GROUP_LAYOUT) is missing"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	GROUP_LAYOUT=$(GROUP_LAYOUT) $(call layout,scripts/placement_figures.tcl) > $(LOGS)/placement_figures.log 2>&1 \
	    || { grep -E '^FAIL' $(LOGS)/placement_figures.log || tail -n 5 $(LOGS)/placement_figures.log; exit 1; }
	grep -E '^(group|density)' $(LOGS)/placement_figures.log | tee $(REPORTS_DIR)/placement_figures.rpt

# The figures must fail when the centre units are named wrongly.
placement-figures-bad:
	test -f $(GROUP_LAYOUT) || { echo "placement-figures-bad: $(GROUP_LAYOUT) is missing"; exit 1; }
	if GROUP_LAYOUT=$(GROUP_LAYOUT) GROUP_CENTRE=u_nothing $(call layout,scripts/placement_figures.tcl) \
	    > $(LOGS)/placement_figures_bad.log 2>&1; then echo "the figures passed without centre units"; exit 1; fi
	grep '^FAIL' $(LOGS)/placement_figures_bad.log

# Register data inputs of the units that a metal fix most often touches, by setup slack at SS on the routed layout
# and its extracted parasitics (design review R28)
SLACK_UNITS := u_cand u_seq u_regs u_decide
.PHONY: register-slack register-slack-bad
register-slack:
	$(MAKE) --no-print-directory endpoint-classes CLASS_LAYOUT=$(RESULTS_DIR)/final.odb CLASS_SPEF=$(RESULTS_DIR)/final.spef \
	    CLASS_SLACK=100000 CLASS_NAME=final_all > $(LOGS)/register_slack.log 2>&1 || { tail -n 5 $(LOGS)/register_slack.log; exit 1; }
	scripts/register_slack.py $(REPORTS_DIR)/endpoints_final_all.tsv $(SLACK_UNITS) | tee $(REPORTS_DIR)/register_slack.rpt

# The histogram must fail for a unit that has no registers.
register-slack-bad:
	test -f $(REPORTS_DIR)/endpoints_final_all.tsv || { echo "register-slack-bad: run register-slack first"; exit 1; }
	if scripts/register_slack.py $(REPORTS_DIR)/endpoints_final_all.tsv u_cand u_nothing > $(LOGS)/register_slack_bad.log 2>&1; then \
	    echo "the histogram passed a unit without registers"; exit 1; fi
	grep '^FAIL' $(LOGS)/register_slack_bad.log

# Power estimate of a layout stage at TT on the activity of the last sign-off run (flow/power.tcl)
POWER_LAYOUT ?= $(RESULTS_DIR)/final.odb
POWER_ACTIVITY ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/activity/activity.tcl
.PHONY: power-estimate
power-estimate:
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_ACTIVITY=$(POWER_ACTIVITY) $(call layout,flow/power.tcl) > $(LOGS)/power_estimate.log 2>&1 \
	    || { tail -n 5 $(LOGS)/power_estimate.log; exit 1; }
	cat $(REPORTS_DIR)/power_estimate.rpt

# Sign-off of every revision from this checkout: release 1.2's three, the 1.25 GHz grade's two, the 2:1
# derivative's two and the 32-bit-bank derivative's three. For each, the layout to GDS, the hand-off views, the
# sign-off command and the own scripts, then the abstracts against the base's (the 2:1 derivative's against each
# other, the 32-bit-bank derivative's against release 1.0's). Release 1.0's base is built first, because the
# frozen outline and pins of most revisions are compared with it, and the patched sources of every revision are
# made before any lane starts. The families then run side by side, one lane each in build folders of its own, at
# SIGNOFF_THREADS each: within a lane the base goes first, because the other revisions' frozen checks start from
# its routed layout, and a metal-only revision next, since it also starts from the base's database. The sign-off
# command itself runs one revision at a time across the lanes (a lock), on SIGNOFF_CORES. Every step runs even
# when one before it fails, and the target fails if any did. SIGNOFF_FLAGS may add --release or --record.
.PHONY: signoff signoff-revision
SIGNOFF_FLAGS ?=
# Revisions that take the release bars (--release) besides SIGNOFF_FLAGS, so that one run can hold the revisions
# with no listed goal to them while release 1.2's three keep their listed goals
SIGNOFF_RELEASE_REVISIONS ?=
SIGNOFF_LANES := release_1_2 grade contrib narrow
SIGNOFF_LANE_release_1_2 := base dual_metal dual
SIGNOFF_LANE_grade := fast dual_fast
SIGNOFF_LANE_contrib := contrib dual_contrib
SIGNOFF_LANE_narrow := narrow dual_narrow_metal dual_narrow
REVISIONS := $(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_LANE_$(lane)))
# lane:revision,revision,...
SIGNOFF_SPECS = $(foreach lane,$(SIGNOFF_LANES),$(lane):$(subst $(ci_space),$(ci_comma),$(SIGNOFF_LANE_$(lane))))
SIGNOFF_THREADS ?= 2
SIGNOFF_LOCK := build/signoff.lock
SIGNOFF_STEPS_base := check-floorplan scan-sim scan-sim-bad scan-census scan-census-bad sim-xcheck sim-lanes sim-lanes-runs \
    clock-report check-views cell-kinds hold-limit-bad spare-census spare-census-bad
SIGNOFF_STEPS_dual := check-floorplan scan-sim scan-sim-bad scan-census sim-xcheck dual-sim-lanes sim-dual dual-unit \
    dual-unit-bad clock-report check-views cell-kinds
SIGNOFF_STEPS_dual_metal := eco-patch-bad scan-sim scan-census sim-xcheck gds-diff gds-diff-bad check-views cell-kinds spare-census
# The 1.25 GHz grade: the same checks as the base and the relaid dual revision, the spares of both, the endpoint
# classes of the tree before its repair, the register inputs' slack (design review R28) and the routed netlist's
# equivalence with the RTL
SIGNOFF_STEPS_fast := check-floorplan scan-sim scan-sim-bad scan-census scan-census-bad sim-xcheck clock-report check-views \
    cell-kinds spare-census spare-census-bad endpoint-classes endpoint-classes-bad register-slack register-slack-bad \
    equivalence-routed
SIGNOFF_STEPS_dual_fast := check-floorplan scan-sim scan-sim-bad scan-census sim-xcheck dual-sim-lanes sim-dual dual-unit \
    clock-report check-views cell-kinds spare-census endpoint-classes register-slack equivalence-routed
# The derivative of release 1.4: the grade's checks with the derivative's edges in check-floorplan, the power
# census by group and the port-register skew of the clock report
SIGNOFF_STEPS_contrib := check-floorplan scan-sim scan-sim-bad scan-census scan-census-bad sim-xcheck clock-report check-views \
    cell-kinds spare-census spare-census-bad endpoint-classes register-slack register-slack-bad equivalence-routed \
    power-census power-census-bad
SIGNOFF_STEPS_dual_contrib := check-floorplan scan-sim scan-sim-bad scan-census sim-xcheck dual-sim-lanes sim-dual dual-unit \
    clock-report check-views cell-kinds spare-census endpoint-classes register-slack equivalence-routed power-census
# The 32-bit-bank derivative of release 1.5: the derivative's checks, with the floorplan check's spoiled case on the
# base (18 macros, the orientation of each half and a tap in each channel piece)
SIGNOFF_STEPS_narrow := check-floorplan check-floorplan-bad scan-sim scan-sim-bad scan-census scan-census-bad sim-xcheck \
    clock-report check-views cell-kinds spare-census spare-census-bad endpoint-classes register-slack register-slack-bad \
    equivalence-routed power-census power-census-bad
SIGNOFF_STEPS_dual_narrow := check-floorplan scan-sim scan-sim-bad scan-census sim-xcheck dual-sim-lanes sim-dual dual-unit \
    clock-report check-views cell-kinds spare-census endpoint-classes register-slack equivalence-routed power-census
# The 32-bit-bank derivative's metal-only revision of release 1.6: the metal-only checks with the refusal of a
# spoiled base and the clock report with the port registers' skew. The routed netlist's equivalence with the dual
# RTL is run apart (make equivalence-routed), since the checker leaves it undecided, as for dual_metal.
SIGNOFF_STEPS_dual_narrow_metal := metal-base metal-base-bad eco-patch-bad scan-sim scan-census sim-xcheck gds-diff \
    gds-diff-bad check-views cell-kinds spare-census clock-report
SIGNOFF_ARGS_dual := $(DUAL_SIM) SIM_XCHECK_ARGS=+revision=2
SIGNOFF_ARGS_dual_metal := $(DUAL_SIM) SIM_XCHECK_ARGS=+revision=2
SIGNOFF_ARGS_dual_fast := $(DUAL_SIM) SIM_XCHECK_ARGS=+revision=2
SIGNOFF_ARGS_dual_contrib := $(DUAL_SIM) SIM_XCHECK_ARGS=+revision=2
SIGNOFF_ARGS_dual_narrow := $(DUAL_SIM) SIM_XCHECK_ARGS=+revision=2
SIGNOFF_ARGS_dual_narrow_metal := $(DUAL_SIM) SIM_XCHECK_ARGS=+revision=2 CLOCK_LAYOUT=$(RESULTS_DIR)/final.odb
PAIRS := base_1.0 dual dual_metal fast dual_fast
# The derivative's two abstracts are compared with each other, not with the 4:1 block's.
CONTRIB_PAIRS := dual_contrib
# The 32-bit-bank derivative's two abstracts are compared with release 1.0's, whose slot they take.
NARROW_PAIRS := narrow dual_narrow dual_narrow_metal

.PHONY: signoff-sources
signoff-sources:
	for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory base-rtl dual-rtl REVISION=$$revision || exit 1; \
	done

signoff:
	@mkdir -p $(LOGS); status=0; start=$$(date +%s); \
	echo "== base, release 1.0"; \
	$(MAKE) --no-print-directory layout views REVISION=base RELEASE=1.0 > $(LOGS)/signoff_base_1.0.log 2>&1 \
	    && echo "ok    layout views" || { echo "FAIL  layout views ($(LOGS)/signoff_base_1.0.log)"; status=1; }; \
	$(MAKE) --no-print-directory signoff-sources > $(LOGS)/signoff_sources.log 2>&1 \
	    && echo "ok    sources" || { echo "FAIL  sources ($(LOGS)/signoff_sources.log)"; status=1; }; \
	echo "   $$(( $$(date +%s) - start )) s"; \
	rm -f $(LOGS)/signoff_lane_*; \
	for spec in $(SIGNOFF_SPECS); do \
	    IFS=: read -r lane revisions <<< "$$spec"; \
	    ( lane_start=$$(date +%s); lane_status=0; \
	      for revision in $${revisions//,/ }; do \
	          revision_start=$$(date +%s); \
	          { echo "== $$revision"; \
	            $(MAKE) --no-print-directory signoff-revision REVISION=$$revision THREADS=$(SIGNOFF_THREADS) 2>&1 || lane_status=1; \
	            echo "   $$revision $$(( $$(date +%s) - revision_start )) s"; } > $(LOGS)/signoff_lane_$$lane.$$revision.txt; \
	      done; \
	      echo "   lane $$lane $$(( $$(date +%s) - lane_start )) s" > $(LOGS)/signoff_lane_$$lane.end; \
	      exit $$lane_status ) & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for spec in $(SIGNOFF_SPECS); do \
	    IFS=: read -r lane revisions <<< "$$spec"; \
	    for revision in $${revisions//,/ }; do \
	        cat $(LOGS)/signoff_lane_$$lane.$$revision.txt || { echo "FAIL  $$revision did not run"; status=1; }; \
	    done; \
	    cat $(LOGS)/signoff_lane_$$lane.end || { echo "FAIL  lane $$lane did not end"; status=1; }; \
	done; \
	echo "== abstracts"; \
	for pair in $(PAIRS); do \
	    $(MAKE) --no-print-directory check-lef-pair REVISION=base PAIR_REVISION=$$pair > $(LOGS)/signoff_check-lef-pair_$$pair.log 2>&1 \
	        && echo "ok    check-lef-pair base $$pair" \
	        || { echo "FAIL  check-lef-pair base $$pair ($(LOGS)/signoff_check-lef-pair_$$pair.log)"; status=1; }; \
	done; \
	for pair in $(CONTRIB_PAIRS); do \
	    $(MAKE) --no-print-directory check-lef-pair REVISION=contrib PAIR_REVISION=$$pair > $(LOGS)/signoff_check-lef-pair_contrib_$$pair.log 2>&1 \
	        && echo "ok    check-lef-pair contrib $$pair" \
	        || { echo "FAIL  check-lef-pair contrib $$pair ($(LOGS)/signoff_check-lef-pair_contrib_$$pair.log)"; status=1; }; \
	done; \
	for revision in $(NARROW_PAIRS); do \
	    $(MAKE) --no-print-directory check-lef-pair REVISION=$$revision PAIR_REVISION=base_1.0 > $(LOGS)/signoff_check-lef-pair_$${revision}_base_1.0.log 2>&1 \
	        && echo "ok    check-lef-pair $$revision base_1.0" \
	        || { echo "FAIL  check-lef-pair $$revision base_1.0 ($(LOGS)/signoff_check-lef-pair_$${revision}_base_1.0.log)"; status=1; }; \
	done; \
	echo "   make signoff $$(( $$(date +%s) - start )) s"; \
	exit $$status

signoff-revision: layout views
	@mkdir -p $(LOGS); status=0; \
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    $(if $(filter $(REVISION),$(SIGNOFF_RELEASE_REVISIONS)),--release) > $(LOGS)/signoff_run.log 2>&1 || status=1; \
	grep -E '^(FAIL|ERROR|SIGNOFF)' $(LOGS)/signoff_run.log || tail -n 5 $(LOGS)/signoff_run.log; \
	for step in $(SIGNOFF_STEPS_$(REVISION)); do \
	    $(MAKE) --no-print-directory $$step $(SIGNOFF_ARGS_$(REVISION)) > $(LOGS)/signoff_$$step.log 2>&1 && echo "ok    $$step" \
	        || { echo "FAIL  $$step ($(LOGS)/signoff_$$step.log)"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory vt-share VT_LAYOUT=$(RESULTS_DIR)/final.def > $(LOGS)/signoff_vt-share.log 2>&1 \
	    && echo "ok    vt-share" || { echo "FAIL  vt-share ($(LOGS)/signoff_vt-share.log)"; status=1; }; \
	exit $$status

# Metal-only revision's own steps
include eco/dual_metal.mk

# Hand-off views and their checks
include views.mk
include audit.mk
include census.mk

# Released layouts rebuilt from this checkout through RELEASE, and compared with their release runs
# (runs/released.sha256): release 1.7's base and metal-only bases (r31), whose digests the metal-only rules check.
# The release runs before the repair of the vector scaling and the commit handshake (r07 to r27) were laid out from
# the earlier RTL, so their layouts rebuild bit for bit at commit f3b955a, with make rebuild-released there.
RELEASED := r31:1.2:base r31:1.2:narrow
.PHONY: rebuild-released rebuild-released-bad build-folder
build-folder:
	@echo $(BUILD)

rebuild-released:
	@mkdir -p $(LOGS); status=0; \
	for entry in $(RELEASED); do \
	    IFS=: read run release revision <<< "$$entry"; \
	    folder=$$($(MAKE) --no-print-directory -s build-folder RELEASE=$$release REVISION=$$revision); \
	    $(MAKE) --no-print-directory layout RELEASE=$$release REVISION=$$revision > $(LOGS)/rebuild_$${run}_$${revision}.log 2>&1 \
	        || { echo "FAIL  $$run: make layout RELEASE=$$release REVISION=$$revision ($(LOGS)/rebuild_$${run}_$${revision}.log)"; status=1; continue; }; \
	    scripts/compare_released.py runs/released.sha256 $$run $$folder $$revision || status=1; \
	done; \
	exit $$status

# The comparison must fail against digests with one of r31's changed.
rebuild-released-bad:
	@mkdir -p $(BUILD)/released
	sed -E '/^r31 .* base layout\/final.def /s/[0-9a-f]{64}$$/$(subst $(eval) ,,$(foreach i,1 2 3 4 5 6 7 8,00000000))/' \
	    runs/released.sha256 > $(BUILD)/released/spoiled.sha256
	! cmp -s runs/released.sha256 $(BUILD)/released/spoiled.sha256
	if scripts/compare_released.py $(BUILD)/released/spoiled.sha256 r31 \
	    $$($(MAKE) --no-print-directory -s build-folder RELEASE=1.2 REVISION=base) base; then \
	    echo "the comparison passed a wrong digest"; exit 1; fi

# Where this release and revision build, and from which sources
.PHONY: where
where:
	@echo "release $(RELEASE) revision $(REVISION) spares $(SPARES)"
	@echo "build   $(BUILD) (base in $(BASE_BUILD))"
	@echo "metal   $(if $(METAL),change of $(METAL_BASE) in $(METAL_BASE_BUILD) (run $(METAL_BASE_RUN)) to $(METAL_DUAL)'s function,none)"
	@echo "memory  $(if $(MEMORY),$(MEMORY),64-bit window macros): $(MACRO_MASTERS); limits $(LIMITS)"
	@echo "design  $(DESIGN) sign-off $(SIGNOFF_CONFIG)"
	@echo "sources $(RTL_FILES)"

clean:
	rm -rf $(BUILD)/*
