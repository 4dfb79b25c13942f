# Power census of a routed layout on the sign-off's workload

.PHONY: power-census power-census-bad

CENSUS_LAYOUT ?= $(RESULTS_DIR)
CENSUS_SIGNOFF ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
CENSUS_SYNTH ?= $(if $(wildcard $(CENSUS_LAYOUT)/$(TOP).v),$(CENSUS_LAYOUT)/$(TOP).v,$(NETLIST))
CENSUS_LIMITS ?= $(LIMITS)
CENSUS_WORK ?= $(BUILD)/census
CENSUS_REPORTS ?= $(REPORTS_DIR)/census
CENSUS_INPUTS := $(CENSUS_LAYOUT)/final.odb $(CENSUS_LAYOUT)/final.def $(CENSUS_LAYOUT)/final.v $(CENSUS_SYNTH) \
    $(CENSUS_SIGNOFF)/report.json $(CENSUS_SIGNOFF)/power/instances.tsv

# Like the pictures, the census reads the routed files and the sign-off's outputs without asking for them, so that
# it never starts the flow or the sign-off.
power-census:
	@for file in $(CENSUS_INPUTS); do test -f $$file || { echo "power-census: $$file is missing"; exit 1; }; done
	@test -f $(CENSUS_SIGNOFF)/activity/activity.tcl || test -f $(CENSUS_SIGNOFF)/activity.tcl \
	    || { echo "power-census: $(CENSUS_SIGNOFF) holds no activity.tcl"; exit 1; }
	@mkdir -p $(CENSUS_WORK) $(CENSUS_REPORTS)
	scripts/power_census.py lists $(CENSUS_LAYOUT) $(CENSUS_SYNTH) $(CENSUS_WORK)
	for mode in func shift; do \
	    sdc=$(SHIFT_SDC); [ $$mode = shift ] || sdc=$(FUNC_SDC); \
	    CENSUS_LAYOUT=$(CENSUS_LAYOUT) CENSUS_SIGNOFF=$(CENSUS_SIGNOFF) CENSUS_SDC=$$sdc CENSUS_MODE=$$mode \
	    CENSUS_WORK=$(CENSUS_WORK) $(call layout,scripts/hold_census.tcl) > $(CENSUS_WORK)/timing_$$mode.log 2>&1 \
	        || { tail -n 20 $(CENSUS_WORK)/timing_$$mode.log; exit 1; }; \
	done
	scripts/power_census.py report $(CENSUS_LAYOUT) $(CENSUS_SYNTH) $(CENSUS_SIGNOFF) $(CENSUS_LIMITS) \
	    $(CENSUS_WORK) $(CENSUS_REPORTS)

# The census must fail on the sign-off's outputs with the hold buffers' power rows removed, so that the groups
# no longer add up to the run's figure, and with the activity file missing. It reuses the timing of power-census.
CENSUS_BAD := $(CENSUS_WORK)/bad
power-census-bad:
	@test -f $(CENSUS_WORK)/repair_slack.tsv || { echo "power-census-bad: run power-census first"; exit 1; }
	rm -rf $(CENSUS_BAD)
	mkdir -p $(CENSUS_BAD)/rows/power $(CENSUS_BAD)/activity/power
	ln -s $(abspath $(CENSUS_SIGNOFF)/report.json) $(CENSUS_BAD)/rows/
	ln -s $(abspath $(firstword $(wildcard $(CENSUS_SIGNOFF)/activity/activity.tcl $(CENSUS_SIGNOFF)/activity.tcl))) \
	    $(CENSUS_BAD)/rows/activity.tcl
	awk -F '\t' '$$1 !~ /^hold[0-9]+$$/' $(CENSUS_SIGNOFF)/power/instances.tsv > $(CENSUS_BAD)/rows/power/instances.tsv
	ln -s $(abspath $(CENSUS_SIGNOFF)/report.json) $(CENSUS_BAD)/activity/
	ln -s $(abspath $(CENSUS_SIGNOFF)/power/instances.tsv) $(CENSUS_BAD)/activity/power/
	for case in rows activity; do \
	    if scripts/power_census.py report $(CENSUS_LAYOUT) $(CENSUS_SYNTH) $(CENSUS_BAD)/$$case $(CENSUS_LIMITS) \
	        $(CENSUS_WORK) $(CENSUS_BAD)/$$case/reports > $(CENSUS_BAD)/$$case.log 2>&1; then \
	        echo "the census passed the $$case case"; exit 1; fi; \
	done
	grep -E '^FAIL the groups give' $(CENSUS_BAD)/rows.log
	grep -E '^FAIL .*activity.tcl is missing' $(CENSUS_BAD)/activity.log
