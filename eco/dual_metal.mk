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

# Gate-level change
INPUTS_eco_patch := eco/derive_patch.py eco/netlist.py $(ECO_DIR)/base_synth.v $(ECO_DIR)/dual_synth.v $(ECO_DIR)/base_final.def
$(ECO_DIR)/patch.json: $(STAMPS)/eco_patch.sha
	@mkdir -p $(LOGS)
	python3 eco/derive_patch.py $(ECO_DIR)/base_synth.v $(ECO_DIR)/dual_synth.v $@ --layout $(ECO_DIR)/base_final.def | tee $(LOGS)/eco_patch.log

# The same derivation with the factor select taken from the wrong step bit must fail its own check.
.PHONY: eco-patch-bad
eco-patch-bad: $(ECO_DIR)/patch.json
	if python3 eco/derive_patch.py $(ECO_DIR)/base_synth.v $(ECO_DIR)/dual_synth.v $(ECO_DIR)/spoiled.json \
	    --layout $(ECO_DIR)/base_final.def --spoil > $(LOGS)/eco_patch_bad.log 2>&1; then \
	    echo "the derivation passed a spoiled select"; exit 1; fi
	tail -n 1 $(LOGS)/eco_patch_bad.log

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
