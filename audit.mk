# Audits of a routed layout: the GDS layers it changes against the base, and its placed cells by kind
# Like the pictures, these read the routed files without asking for them, so that they never start the flow.

.PHONY: gds-diff gds-diff-bad cell-kinds cell-kinds-bad

# GDS layers that differ from the base's, which must be metal and via layers only
GDS_DIFF_BASE ?= build/layout/final.gds
GDS_DIFF_CHANGED ?= $(RESULTS_DIR)/final.gds
gds-diff:
	@mkdir -p $(REPORTS_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py $(GDS_DIFF_BASE) $(GDS_DIFF_CHANGED) $(REPORTS_DIR)/gds_diff.rpt --metal-only

# One standard cell of the base moved right by a placement site must fail the metal-only comparison.
gds-diff-bad:
	@mkdir -p $(BUILD)/gds_diff
	$(KLAYOUT_PYTHON) -c 'import sys; import klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	    instance = next(item for item in top.each_inst() if "_ASAP7_75t_" in item.cell.name \
	        and not item.cell.name.startswith(("FILLER", "DECAP", "TAPCELL"))); \
	    instance.transform(db.Trans(db.Vector(round(0.054 / layout.dbu), 0))); \
	    print(f"moved {instance.cell.name} to {instance.trans}"); layout.write(sys.argv[2])' \
	    $(GDS_DIFF_BASE) $(BUILD)/gds_diff/moved_cell.gds
	if $(KLAYOUT_PYTHON) scripts/gds_layer_diff.py $(GDS_DIFF_BASE) $(BUILD)/gds_diff/moved_cell.gds \
	    $(BUILD)/gds_diff/moved_cell.rpt --metal-only > $(BUILD)/gds_diff/moved_cell.log 2>&1; then \
	    echo "the comparison passed a moved cell"; exit 1; fi
	grep -E '^FAIL|^GDS DIFF' $(BUILD)/gds_diff/moved_cell.log
	grep -q '^FAIL placement' $(BUILD)/gds_diff/moved_cell.log

# Placed cells by kind for the run records
DEF ?= $(RESULTS_DIR)/final.def
cell-kinds:
	@mkdir -p $(REPORTS_DIR)
	scripts/cell_kinds.py $(DEF) $(NETLIST) $(REPORTS_DIR)/cell_kinds.rst

# A buffer renamed to no known kind must fail the table. A buffer is taken because its kind comes from its
# name, where fill, flops, ties and macros are known by their master.
cell-kinds-bad:
	@mkdir -p $(BUILD)/cell_kinds
	awk '/^COMPONENTS/ { section = 1 } section && !done && /^ *- [^ ]+ BUFx/ { sub(/- [^ ]+ /, "- mystery_cell_0 "); done = 1 } 1' \
	    $(DEF) > $(BUILD)/cell_kinds/mystery_cell.def
	grep -q '^ *- mystery_cell_0 ' $(BUILD)/cell_kinds/mystery_cell.def
	if scripts/cell_kinds.py $(BUILD)/cell_kinds/mystery_cell.def $(NETLIST) > $(BUILD)/cell_kinds/mystery_cell.log 2>&1; then \
	    echo "the table passed an unknown component"; exit 1; fi
	cat $(BUILD)/cell_kinds/mystery_cell.log
	grep -q 'mystery_cell_0' $(BUILD)/cell_kinds/mystery_cell.log
