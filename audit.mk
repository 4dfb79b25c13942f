# Audits of a routed layout: the GDS layers it changes against the base, and its placed cells by kind
# Like the pictures, these read the routed files without asking for them, so that they never start the flow.

.PHONY: gds-diff gds-diff-bad cell-kinds cell-kinds-bad

# GDS layers that differ from the base's, which must be metal and via layers only
GDS_DIFF_BASE ?= $(if $(METAL),$(METAL_BASE_BUILD),$(BASE_BUILD))/layout/final.gds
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
# From release 1.2 the base carries at most half of release 1.1's 7,656 hold buffers (r12).
DEF ?= $(RESULTS_DIR)/final.def
HOLD_BUFFER_LIMIT ?= $(if $(and $(filter base,$(REVISION)),$(filter 1.2,$(RELEASE))),3828)
cell-kinds:
	@mkdir -p $(REPORTS_DIR)
	scripts/cell_kinds.py $(DEF) $(NETLIST) $(REPORTS_DIR)/cell_kinds.rst $(if $(HOLD_BUFFER_LIMIT),--max-hold $(HOLD_BUFFER_LIMIT))

# The limit must fail a layout with one hold buffer more than it allows: the same layout against its count less one.
.PHONY: hold-limit-bad
hold-limit-bad:
	@mkdir -p $(BUILD)/cell_kinds
	count=$$(grep -cE '^ *- hold[0-9]+ ' $(DEF)); test $$count -gt 0; \
	if scripts/cell_kinds.py $(DEF) $(NETLIST) --max-hold $$((count - 1)) > $(BUILD)/cell_kinds/hold_limit.log 2>&1; then \
	    echo "the limit passed $$count hold buffers against $$((count - 1))"; exit 1; fi
	tail -n 1 $(BUILD)/cell_kinds/hold_limit.log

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

# Spares by cluster, master and flavour against the plan's mix, in the base and the metal-only revision (whose
# used spares keep their masters)
.PHONY: spare-census spare-census-bad
# The metal-only revision has the base's spares; the others place their own.
SPARE_REPORT := $(if $(METAL),$(METAL_BASE_BUILD),$(BUILD))/reports/spares.rpt
spare-census:
	scripts/spare_census.py $(DEF) $(SPARE_REPORT) flow/config.tcl > $(REPORTS_DIR)/spare_census.rpt \
	    || { grep FAIL $(REPORTS_DIR)/spare_census.rpt; exit 1; }
	tail -n 1 $(REPORTS_DIR)/spare_census.rpt

# One fast-group flop made RVT must fail the census.
spare-census-bad:
	@mkdir -p $(BUILD)/spare_census
	awk '!done && /^ *- spare_f[0-9]+_sdfhx1_[0-9]+ SDFHx1_ASAP7_75t_SL / { sub(/_SL /, "_R "); done = 1 } 1' $(DEF) \
	    > $(BUILD)/spare_census/swapped.def
	! cmp -s $(DEF) $(BUILD)/spare_census/swapped.def
	if scripts/spare_census.py $(BUILD)/spare_census/swapped.def $(SPARE_REPORT) flow/config.tcl \
	    > $(BUILD)/spare_census/swapped.log 2>&1; then echo "the census passed a swapped spare"; exit 1; fi
	grep -m 2 FAIL $(BUILD)/spare_census/swapped.log

# Picture of the routed layout: where it goes, and the report that the metal-only change writes of the spares
# it uses. The picture must find exactly these spares in use.
PICTURE_OUT ?= doc/layout_routed.png
PICTURE_SPARE_USE ?= $(if $(METAL),$(REPORTS_DIR)/spare_use.rpt)

# The picture must fail on a buffer renamed to no known kind and a spare renamed out of the clusters' names, and
# on a spare report that leaves out a used spare or, in a revision without a change, names an unused one.
.PHONY: picture-routed-bad
picture-routed-bad:
	@mkdir -p $(BUILD)/picture_routed
	awk '/^COMPONENTS/ { section = 1 } /^END COMPONENTS/ { section = 0 } \
	    section && !buffer && /^ *- [^ ]+ BUFx/ { sub(/- [^ ]+ /, "- mystery_cell_0 "); buffer = 1 } \
	    section && !spare && /^ *- spare_/ { sub(/- [^ ]+ /, "- spare_odd_0 "); spare = 1 } 1' \
	    $(DEF) > $(BUILD)/picture_routed/renamed.def
	grep -q '^ *- mystery_cell_0 ' $(BUILD)/picture_routed/renamed.def
	grep -q '^ *- spare_odd_0 ' $(BUILD)/picture_routed/renamed.def
	if $(KLAYOUT_PYTHON) scripts/layout_routed_picture.py $(BUILD)/picture_routed/renamed.def \
	    $(BUILD)/picture_routed/renamed.png --netlist $(NETLIST) --run bad --commit bad \
	    > $(BUILD)/picture_routed/renamed.log 2>&1; then \
	    echo "the picture drew cells of no kind"; exit 1; fi
	grep -A2 'cannot draw' $(BUILD)/picture_routed/renamed.log
	grep -q 'mystery_cell_0' $(BUILD)/picture_routed/renamed.log
	grep -q 'spare_odd_0' $(BUILD)/picture_routed/renamed.log
	$(if $(PICTURE_SPARE_USE),awk '!dropped && $$3 ~ /^spare_/ { dropped = 1; next } 1' $(PICTURE_SPARE_USE), \
	    awk '/^ *- spare_/ { print "gate:none BUF", $$2; exit }' $(DEF)) > $(BUILD)/picture_routed/spare_use.rpt
	test -s $(BUILD)/picture_routed/spare_use.rpt
	if $(KLAYOUT_PYTHON) scripts/layout_routed_picture.py $(DEF) $(BUILD)/picture_routed/spare_use.png \
	    --netlist $(NETLIST) --spare-use $(BUILD)/picture_routed/spare_use.rpt --run bad --commit bad \
	    > $(BUILD)/picture_routed/spare_use.log 2>&1; then \
	    echo "the picture passed a wrong spare report"; exit 1; fi
	tail -1 $(BUILD)/picture_routed/spare_use.log
	grep -q 'spares are used in' $(BUILD)/picture_routed/spare_use.log
