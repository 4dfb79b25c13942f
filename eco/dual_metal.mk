# Dual-hypothesis revisions as metal-only changes of a base's routed layout
#
# The Makefile's table of metal-only revisions gives each one's base (METAL_BASE, built in METAL_BASE_BUILD), its
# dual revision (METAL_DUAL) and its memory set. The base (with spares) and the dual revision's synthesis are built
# by make in their own folders. Local copies of what this revision reads are refreshed only when their content
# changes, so that the stamps below follow content, not dates.

ifneq ($(METAL),)
ECO_DIR := $(BUILD)/eco
ECO_BASE := $(METAL_BASE_BUILD)/layout/final.odb

.PHONY: eco-patch
eco-patch: $(ECO_DIR)/patch.json

# $(call from_revision,local copy,revision,target,file)
define from_revision
$(1): FORCE
	@mkdir -p $$(@D)
	$$(MAKE) --no-print-directory REVISION=$(2) $(3)
	cmp -s $(4) $$@ || cp $(4) $$@
endef
$(eval $(call from_revision,$(ECO_DIR)/base_synth.v,$(METAL_BASE),synth,$(METAL_BASE_BUILD)/synth/$(TOP).v))
$(eval $(call from_revision,$(ECO_DIR)/dual_synth.v,$(METAL_DUAL),synth,$(RELEASE_ROOT)/$(METAL_DUAL)/synth/$(TOP).v))
$(eval $(call from_revision,$(ECO_DIR)/base_final.def,$(METAL_BASE),layout,$(METAL_BASE_BUILD)/layout/final.def))
$(eval $(call from_revision,$(ECO_DIR)/base_final.v,$(METAL_BASE),layout,$(METAL_BASE_BUILD)/layout/final.v))

# The base as released: its synthesized netlist and routed DEF, GDS and netlist must equal the digests of its
# release run (runs/released.sha256), or no change is mapped onto it. RELEASED_DIGESTS may name another list.
RELEASED_DIGESTS ?= runs/released.sha256
.PHONY: metal-base metal-base-bad
metal-base: $(ECO_DIR)/base_final.def
	@echo "metal-only $(REVISION): base $(METAL_BASE) in $(METAL_BASE_BUILD), dual $(METAL_DUAL), memory set '$(MEMORY)', limits $(LIMITS)"
	scripts/compare_released.py $(RELEASED_DIGESTS) $(METAL_BASE_RUN) $(METAL_BASE_BUILD) $(METAL_BASE) \
	    || { echo "FAIL the base $(METAL_BASE) is not release run $(METAL_BASE_RUN)'s layout: no change is mapped onto it"; exit 1; }

# The refusal must be seen on digests with the base's routed DEF changed.
metal-base-bad: $(ECO_DIR)/base_final.def
	@mkdir -p $(ECO_DIR)/spoiled
	sed -E '/^$(METAL_BASE_RUN) [^ ]+ $(METAL_BASE) layout\/final.def /s/[0-9a-f]{64}$$/$(subst $(eval) ,,$(foreach i,1 2 3 4 5 6 7 8,00000000))/' \
	    runs/released.sha256 > $(ECO_DIR)/spoiled/released.sha256
	! cmp -s runs/released.sha256 $(ECO_DIR)/spoiled/released.sha256
	if $(MAKE) --no-print-directory metal-base RELEASED_DIGESTS=$(ECO_DIR)/spoiled/released.sha256 \
	    > $(ECO_DIR)/spoiled/metal_base.log 2>&1; then echo "the metal-only rules took a base with a wrong digest"; exit 1; fi
	grep -E '^FAIL' $(ECO_DIR)/spoiled/metal_base.log

# Gate-level change: base nets are reused only where the routed base has their driver, computing the same function
ECO_LAYOUT_FLAGS := --layout $(ECO_DIR)/base_final.def --layout-netlist $(ECO_DIR)/base_final.v
INPUTS_eco_patch := eco/derive_patch.py eco/netlist.py $(ECO_DIR)/base_synth.v $(ECO_DIR)/dual_synth.v $(ECO_DIR)/base_final.def \
    $(ECO_DIR)/base_final.v
$(ECO_DIR)/patch.json: $(STAMPS)/eco_patch.sha
	@mkdir -p $(LOGS)
	python3 eco/derive_patch.py $(ECO_DIR)/base_synth.v $(ECO_DIR)/dual_synth.v $@ $(ECO_LAYOUT_FLAGS) | tee $(LOGS)/eco_patch.log

# The same derivation with the factor select taken from the wrong step bit must fail its own check.
.PHONY: eco-patch-bad
eco-patch-bad: $(ECO_DIR)/patch.json
	if python3 eco/derive_patch.py $(ECO_DIR)/base_synth.v $(ECO_DIR)/dual_synth.v $(ECO_DIR)/spoiled.json \
	    $(ECO_LAYOUT_FLAGS) --spoil > $(LOGS)/eco_patch_bad.log 2>&1; then \
	    echo "the derivation passed a spoiled select"; exit 1; fi
	tail -n 1 $(LOGS)/eco_patch_bad.log

# Base pins on the change's paths (the drivers that its cells read and the loads that it moves), on the routed base
INPUTS_eco_taps := $(INPUTS_eco_patch)
$(ECO_DIR)/taps.txt: $(STAMPS)/eco_taps.sha
	@mkdir -p $(LOGS)
	python3 eco/derive_patch.py $(ECO_DIR)/base_synth.v $(ECO_DIR)/dual_synth.v $(ECO_DIR)/taps_patch.json \
	    $(ECO_LAYOUT_FLAGS) --taps $@ > $(LOGS)/eco_taps.log 2>&1 || { tail -n 5 $(LOGS)/eco_taps.log; exit 1; }
	tail -n 1 $(LOGS)/eco_taps.log

# Timing of the taps, the factor registers' inputs and launched paths, the select's start points and, on the
# changed layout, the change's own registers' inputs: setup at SS and hold at FF, each corner in a session of its
# own, with the pins' distances to the spare clusters (eco/tap_table.py). TAP_OF is base (the routed base) or
# change (this revision's layout).
TAP_OF ?= change
TAP_DIR := $(ECO_DIR)/taps_$(TAP_OF)
TAP_LAYOUT_base := $(ECO_BASE)
TAP_LAYOUT_change := $(FINAL)
.PHONY: tap-table tap-table-bad
$(TAP_DIR)/pins.txt: $(ECO_DIR)/taps.txt eco/tap_table.py $(if $(filter change,$(TAP_OF)),$(ECO_DIR)/patch.json $(ECO_DIR)/changes.tcl)
	@mkdir -p $(@D)
	python3 eco/tap_table.py pins $(ECO_DIR)/taps.txt $(ECO_DIR)/base_final.def $@ \
	    $(if $(filter change,$(TAP_OF)),--registers $(ECO_DIR)/patch.json $(ECO_DIR)/changes.tcl)
tap-table: $(TAP_DIR)/pins.txt
	test -f $(TAP_LAYOUT_$(TAP_OF)) || { echo "tap-table: $(TAP_LAYOUT_$(TAP_OF)) is missing"; exit 1; }
	@mkdir -p $(REPORTS_DIR)
	for corner in slow fast; do \
	    TAP_LAYOUT=$(TAP_LAYOUT_$(TAP_OF)) TAP_SPEF=$(basename $(TAP_LAYOUT_$(TAP_OF))).spef TAP_CORNER=$$corner \
	        TAP_PINS=$(TAP_DIR)/pins.txt TAP_OUT=$(TAP_DIR)/$$corner.tsv $(call layout,scripts/tap_timing.tcl) \
	        > $(TAP_DIR)/$$corner.log 2>&1 || { grep -E 'Error|error' $(TAP_DIR)/$$corner.log | tail -n 5; exit 1; }; \
	    grep '^TAP TIMING' $(TAP_DIR)/$$corner.log; \
	done
	python3 eco/tap_table.py table $(ECO_DIR)/base_final.def $(TAP_DIR)/slow.tsv $(TAP_DIR)/fast.tsv \
	    $(if $(filter change,$(TAP_OF)),--used $(ECO_DIR)/changes.tcl) --title "$(REVISION) taps on the $(TAP_OF) layout" \
	    | tee $(REPORTS_DIR)/tap_table_$(TAP_OF).rpt

# The timing must fail on a pin list that names a pin the layout does not have.
tap-table-bad: $(TAP_DIR)/pins.txt
	sed '0,/^tap_driver/s/^tap_driver through \(.*\) \([A-Z0-9]*\)$$/tap_driver through \1 NOPIN/' $(TAP_DIR)/pins.txt > $(TAP_DIR)/spoiled_pins.txt
	! cmp -s $(TAP_DIR)/pins.txt $(TAP_DIR)/spoiled_pins.txt
	if TAP_LAYOUT=$(TAP_LAYOUT_$(TAP_OF)) TAP_SPEF=$(basename $(TAP_LAYOUT_$(TAP_OF))).spef TAP_CORNER=slow \
	    TAP_PINS=$(TAP_DIR)/spoiled_pins.txt TAP_OUT=$(TAP_DIR)/spoiled.tsv $(call layout,scripts/tap_timing.tcl) \
	    > $(TAP_DIR)/spoiled.log 2>&1; then echo "the timing passed a pin that is not in the layout"; exit 1; fi
	grep -m 1 'is not in' $(TAP_DIR)/spoiled.log

# Spares for the change, and the change on the base's synthesized netlist
INPUTS_eco_map := eco/map_patch.py eco/netlist.py $(ECO_DIR)/patch.json $(ECO_DIR)/base_final.def $(ECO_DIR)/base_synth.v
ECO_MAP_FLAGS := $(if $(filter 1.2,$(RELEASE)),--fast-unbuffered)
WORDS_eco_map := $(ECO_MAP_FLAGS)
$(NETLIST) $(ECO_DIR)/changes.tcl &: $(STAMPS)/eco_map.sha | metal-base
	@mkdir -p $(SYNTH_DIR) $(REPORTS_DIR)
	python3 eco/map_patch.py $(ECO_DIR)/patch.json $(ECO_DIR)/base_final.def $(ECO_DIR)/base_synth.v \
	    --tcl $(ECO_DIR)/changes.tcl --synth $(NETLIST) --report $(REPORTS_DIR)/spare_use.rpt $(ECO_MAP_FLAGS) | tee $(LOGS)/eco_map.log

# Layout: the routed base with the spares reconnected and the touched nets routed again
INPUTS_eco_layout = flow/eco_metal.tcl $(CORNERS_SETUP) $(ECO_DIR)/changes.tcl $(ECO_DIR)/base_final.def $(FUNC_SDC)
$(FINAL) $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v &: $(STAMPS)/eco_layout.sha
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS)
	ECO_BASE=$(ECO_BASE) ECO_CHANGES=$(ECO_DIR)/changes.tcl $(call layout,flow/eco_metal.tcl) > $(LOGS)/11_eco.log 2>&1
	cp $(METAL_BASE_BUILD)/reports/scan_chains.rpt $(REPORTS_DIR)/scan_chains.rpt
	grep -E '^eco:|check_drc:|ANT-0002' $(LOGS)/11_eco.log
endif
