# Dual-hypothesis revision as a metal-only change of the base's routed layout
#
# The base (with spares) and the dual revision's synthesis are built by make in their own folders. Local copies
# of what this revision reads are refreshed only when their content changes, so that the stamps below follow
# content, not dates.

ifeq ($(REVISION),dual_metal)
ECO_DIR := $(BUILD)/eco
ECO_BASE := $(BASE_BUILD)/layout/final.odb

.PHONY: eco-patch
eco-patch: $(ECO_DIR)/patch.json

# $(call from_revision,local copy,revision,target,file)
define from_revision
$(1): FORCE
	@mkdir -p $$(@D)
	$$(MAKE) --no-print-directory REVISION=$(2) $(3)
	cmp -s $(4) $$@ || cp $(4) $$@
endef
$(eval $(call from_revision,$(ECO_DIR)/base_synth.v,base,synth,$(BASE_BUILD)/synth/$(TOP).v))
$(eval $(call from_revision,$(ECO_DIR)/dual_synth.v,dual,synth,$(RELEASE_ROOT)/dual/synth/$(TOP).v))
$(eval $(call from_revision,$(ECO_DIR)/base_final.def,base,layout,$(BASE_BUILD)/layout/final.def))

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
$(NETLIST) $(ECO_DIR)/changes.tcl &: $(STAMPS)/eco_map.sha
	@mkdir -p $(SYNTH_DIR) $(REPORTS_DIR)
	python3 eco/map_patch.py $(ECO_DIR)/patch.json $(ECO_DIR)/base_final.def $(ECO_DIR)/base_synth.v \
	    --tcl $(ECO_DIR)/changes.tcl --synth $(NETLIST) --report $(REPORTS_DIR)/spare_use.rpt $(ECO_MAP_FLAGS) | tee $(LOGS)/eco_map.log

# Layout: the routed base with the spares reconnected and the touched nets routed again
INPUTS_eco_layout = flow/eco_metal.tcl $(CORNERS_SETUP) $(ECO_DIR)/changes.tcl $(ECO_DIR)/base_final.def $(FUNC_SDC)
$(FINAL) $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v &: $(STAMPS)/eco_layout.sha
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS)
	ECO_BASE=$(ECO_BASE) ECO_CHANGES=$(ECO_DIR)/changes.tcl $(call layout,flow/eco_metal.tcl) > $(LOGS)/11_eco.log 2>&1
	cp $(BASE_BUILD)/reports/scan_chains.rpt $(REPORTS_DIR)/scan_chains.rpt
	grep -E '^eco:|check_drc:|ANT-0002' $(LOGS)/11_eco.log
endif

# The metal-only revision's layout and own checks, for CI
.PHONY: dual-metal-checks
dual-metal-checks:
	$(MAKE) --no-print-directory REVISION=dual_metal layout eco-patch-bad scan-census gds-diff
