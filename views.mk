# Hand-off views of the routed block and their checks
# Every view is built in the build folder. The abstract, the timing models and the integration constraints
# are also kept under views/, in a folder for each revision, by make views-update; sign-off's rebuilt check
# compares the kept copies with the ones just built.

export VIEWS_DIR := $(BUILD)/views
VIEWS := $(VIEWS_DIR)/handoff
KEPT_VIEWS := views/$(REVISION)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SDC_func ?= $(FUNC_SDC)
VIEW_SDC_shift ?= $(SHIFT_SDC)
SHIFT_CORNERS := SS FF
MODEL_PREFIX_func :=
MODEL_PREFIX_shift := shift_

VIEW_SETUP := flow/views_corner.tcl flow/config.tcl flow/hooks.tcl tools/layout_hooks.tcl tools/view_hooks.tcl
VIEW_LEF := $(VIEWS)/$(TOP).lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SHIFT_LIBS := $(foreach corner,$(SHIFT_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_BUILT := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v $(VIEWS_DIR)/$(TOP).def \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)

.PHONY: views check-views check-lef check-lef-bad check-lef-pair check-lef-pair-bad check-lib check-lib-bad check-sdc check-sdc-bad
.PHONY: check-lib-shift check-lib-shift-bad
views: $(VIEW_BUILT) $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) $(VIEW_SDCS)

# Netlists, DEF, parasitics and abstract
INPUTS_views := flow/views.tcl $(FLOW_SETUP) tools/view_hooks.tcl $(FINAL)
WORDS_views := $(VIEWS)
$(VIEW_BUILT) $(VIEW_LEF) &: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS_DIR) $(VIEWS) $(LOGS)
	VIEWS_LEF=$(VIEW_LEF) $(call view_layout,flow/views.tcl) > $(LOGS)/13_views.log 2>&1

# Timing models, one session a corner and mode, from the mode's constraints without set_driving_cell
# The functional models are written at every corner, the shift models at SS and FF.
$(VIEWS_DIR)/model_%.sdc: $$(VIEW_SDC_$$*)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	if grep -q set_driving_cell $@; then echo "set_driving_cell left in $@"; rm $@; exit 1; fi

# $(call timing_model,corner,mode)
define timing_model
INPUTS_model_$(MODEL_PREFIX_$(2))$(1) := flow/timing_model.tcl $(VIEW_SETUP) $(FINAL) $(VIEWS_DIR)/model_$(2).sdc \
    $(VIEWS_DIR)/$(TOP)_$(1).spef
WORDS_model_$(MODEL_PREFIX_$(2))$(1) := $(VIEWS)
$(VIEWS)/$(TOP)_$(MODEL_PREFIX_$(2))$(1).lib: $(STAMPS)/model_$(MODEL_PREFIX_$(2))$(1).sha
	VIEWS_CORNER=$(1) MODEL_SDC=$(VIEWS_DIR)/model_$(2).sdc MODEL_LIB=$$@ \
	    $$(call view_layout,flow/timing_model.tcl) > $(LOGS)/13_model_$(MODEL_PREFIX_$(2))$(1).log 2>&1
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(corner),func)))
$(foreach corner,$(SHIFT_CORNERS),$(eval $(call timing_model,$(corner),shift)))

# Integration constraints at the ports, and the rest for the flat timing in check-lib
$(VIEWS)/$(TOP)_%.sdc: $$(VIEW_SDC_$$*) scripts/integration_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/integration_sdc.tcl $< ports > $@

$(VIEWS_DIR)/inside_%.sdc: $$(VIEW_SDC_$$*) scripts/integration_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/integration_sdc.tcl $< inside > $@

# A top with the block as one instance of its model
$(VIEWS_DIR)/wrapper.v: $(VIEWS)/$(TOP)_SS.lib scripts/block_wrapper.tcl
	tclsh scripts/block_wrapper.tcl $< > $@

# Copies to keep in views/ after a change of the layout or the view scripts
.PHONY: views-update
views-update: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) $(VIEW_SDCS)
	@mkdir -p $(KEPT_VIEWS)
	cp $^ $(KEPT_VIEWS)/

check-views: check-lef check-lef-bad check-lef-pair-bad check-lib check-lib-bad check-lib-shift check-lib-shift-bad check-sdc \
    check-sdc-bad

# Abstract against the routed DEF and the GDS: outline, and every pin's name, layer, shape, position and edge
check-lef: $(VIEW_LEF) $(VIEWS_DIR)/$(TOP).def $(RESULTS_DIR)/final.gds
	$(KLAYOUT_PYTHON) scripts/check_lef.py layout $^ 2>&1 | tee $(LOGS)/check_lef.log

# The same check must fail on the abstract with clk moved from its layer to another: from M4 to M5, or in the
# derivative, whose clk is on M5, to M4.
CLK_LAYER := $(if $(SLOT),M5,M4)
CLK_SPOILED_LAYER := $(if $(SLOT),M4,M5)
check-lef-bad: $(VIEW_LEF) $(VIEWS_DIR)/$(TOP).def $(RESULTS_DIR)/final.gds
	sed '/^  PIN clk$$/,/^  END clk$$/ s/LAYER $(CLK_LAYER) ;/LAYER $(CLK_SPOILED_LAYER) ;/' $(VIEW_LEF) > $(VIEWS_DIR)/spoiled.lef
	if cmp -s $(VIEW_LEF) $(VIEWS_DIR)/spoiled.lef; then echo "clk has no $(CLK_LAYER) shape, so nothing was spoiled"; exit 1; fi
	if $(KLAYOUT_PYTHON) scripts/check_lef.py layout $(VIEWS_DIR)/spoiled.lef $(VIEWS_DIR)/$(TOP).def $(RESULTS_DIR)/final.gds \
	    > $(LOGS)/check_lef_bad.log 2>&1; then echo "the check passed a spoiled abstract"; exit 1; fi
	grep -E '^FAIL|^     clk|LEF CHECK' $(LOGS)/check_lef_bad.log

# This revision's abstract against another's: the same outline and the same pins on the same edge, layer and place
# The other revision's abstract comes from its own build folder, so make views must have run for both.
PAIR_REVISION ?= dual
PAIR_LEF := $(if $(filter base,$(PAIR_REVISION)),$(BASE_BUILD),$(if $(filter base_1.0,$(PAIR_REVISION)),build/base_1.0,$(RELEASE_ROOT)/$(PAIR_REVISION)))/views/handoff/$(TOP).lef
check-lef-pair: $(VIEW_LEF)
	test -f $(PAIR_LEF) || { echo "FAIL $(PAIR_LEF) is not built: run make views REVISION=$(PAIR_REVISION)"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/check_lef.py pair $(VIEW_LEF) $(PAIR_LEF) 2>&1 | tee $(LOGS)/check_lef_pair.log

# The same comparison must fail against a copy of this abstract with dec_ready moved into the die.
check-lef-pair-bad: $(VIEW_LEF)
	sed '/^  PIN dec_ready$$/,/^  END dec_ready$$/ s/RECT .*/RECT  10 10 10.024 10.084 ;/' $< > $(VIEWS_DIR)/moved_pin.lef
	if cmp -s $< $(VIEWS_DIR)/moved_pin.lef; then echo "dec_ready has no shape, so nothing was moved"; exit 1; fi
	if $(KLAYOUT_PYTHON) scripts/check_lef.py pair $< $(VIEWS_DIR)/moved_pin.lef > $(LOGS)/check_lef_pair_bad.log 2>&1; then \
	    echo "the comparison passed a moved pin"; exit 1; fi
	grep -E '^FAIL|^     dec_ready|LEF CHECK' $(LOGS)/check_lef_pair_bad.log

# Port timing through each model against the routed block with its parasitics, at the same corner
# $(call check_lib,corner of the routed block,corner of the model,mode)
CHECK_LIB_CORNERS ?= SS TT FF
check_lib = VIEWS_CORNER=$(1) CHECK_SIDE=flat CHECK_FIGURES=$(VIEWS_DIR)/figures_$(MODEL_PREFIX_$(3))$(1).txt \
        CHECK_SDC=$(VIEWS)/$(TOP)_$(3).sdc CHECK_INSIDE=$(VIEWS_DIR)/inside_$(3).sdc CHECK_PORTS='$(CHECK_PORTS_$(3))' \
        $(call layout,scripts/check_lib.tcl) > $(LOGS)/check_lib_flat_$(MODEL_PREFIX_$(3))$(1).log 2>&1 \
    && VIEWS_CORNER=$(1) CHECK_SIDE=model CHECK_FIGURES=$(VIEWS_DIR)/figures_$(MODEL_PREFIX_$(3))$(1).txt \
        CHECK_SDC=$(VIEWS)/$(TOP)_$(3).sdc CHECK_LIB=$(VIEWS)/$(TOP)_$(MODEL_PREFIX_$(3))$(2).lib CHECK_LEF=$(VIEW_LEF) \
        CHECK_WRAPPER=$(VIEWS_DIR)/wrapper.v $(CHECK_LIB_ENV_$(3)) $(call layout,scripts/check_lib.tcl) \
        > $(LOGS)/check_lib_$(MODEL_PREFIX_$(3))$(1)_$(2).log 2>&1
CHECK_LIB_INPUTS := $(VIEW_LIBS) $(VIEW_LEF) $(VIEWS)/$(TOP)_func.sdc $(VIEWS_DIR)/inside_func.sdc $(VIEWS_DIR)/wrapper.v \
    $(VIEW_BUILT) $(FINAL)

check-lib: $(CHECK_LIB_INPUTS)
	status=0; for corner in $(CHECK_LIB_CORNERS); do \
	    $(call check_lib,$${corner},$${corner},func) || status=1; \
	    grep -E '^(FAIL|note)|figures' $(LOGS)/check_lib_$${corner}_$$corner.log || tail -n 3 $(LOGS)/check_lib_flat_$$corner.log; \
	done; exit $$status

# The slow model timed against the routed block at the fast corner must fail.
check-lib-bad: $(CHECK_LIB_INPUTS)
	if $(call check_lib,FF,SS,func); then echo "the check passed the slow model at the fast corner"; exit 1; fi
	grep -c '^FAIL' $(LOGS)/check_lib_FF_SS.log
	tail -n 1 $(LOGS)/check_lib_FF_SS.log

# The same comparison for the shift models, in which every scan port must have its early and late figures
# The 2% of an input's late figure counts from the 10 ns capture edge, not from the launch.
CHECK_PORTS_shift := scan_in* scan_out*
CHECK_LIB_ENV_shift := CHECK_FROM_EDGE=1
CHECK_LIB_SHIFT_INPUTS := $(VIEW_SHIFT_LIBS) $(VIEW_LEF) $(VIEWS)/$(TOP)_shift.sdc $(VIEWS_DIR)/inside_shift.sdc \
    $(VIEWS_DIR)/wrapper.v $(VIEW_BUILT) $(FINAL)

check-lib-shift: $(CHECK_LIB_SHIFT_INPUTS)
	status=0; for corner in $(SHIFT_CORNERS); do \
	    rm -f $(LOGS)/check_lib_shift_$${corner}_$$corner.log; \
	    $(call check_lib,$${corner},$${corner},shift) || status=1; \
	    grep -E '^(FAIL|note)|figures' $(LOGS)/check_lib_shift_$${corner}_$$corner.log \
	        || { grep -E '^FAIL' $(LOGS)/check_lib_flat_shift_$$corner.log || tail -n 3 $(LOGS)/check_lib_flat_shift_$$corner.log; \
	             status=1; }; \
	done; exit $$status

# The slow shift model at the fast corner must fail on its figures, not on a missing file or port.
check-lib-shift-bad: $(CHECK_LIB_SHIFT_INPUTS)
	if $(call check_lib,FF,SS,shift); then echo "the check passed the slow shift model at the fast corner"; exit 1; fi
	grep -c '^FAIL .*: model .*, routed block' $(LOGS)/check_lib_shift_FF_SS.log
	tail -n 1 $(LOGS)/check_lib_shift_FF_SS.log

# Integration constraints on a top with the block as a black box; any warning after they start reading fails.
# $(call check_sdc,constraints,log)
check_sdc = CHECK_SDC=$(1) VIEWS_CORNER=SS CHECK_LIB=$(VIEWS)/$(TOP)_SS.lib CHECK_LEF=$(VIEW_LEF) CHECK_WRAPPER=$(VIEWS_DIR)/wrapper.v \
        $(call layout,scripts/check_sdc.tcl) > $(2) 2>&1 \
    && ! sed -n '/^reading constraints/,$$p' $(2) | $(timer_warnings) \
    && grep '^SDC READ' $(2)
check-sdc: $(VIEW_SDCS) $(VIEW_LEF) $(VIEWS)/$(TOP)_SS.lib $(VIEWS_DIR)/wrapper.v
	status=0; for mode in $(VIEW_MODES); do \
	    echo -n "$$mode: "; $(call check_sdc,$(VIEWS)/$(TOP)_$$mode.sdc,$(LOGS)/check_sdc_$$mode.log) || status=1; \
	done; exit $$status

# The same check must fail on the functional constraints with a port name that does not exist.
check-sdc-bad: $(VIEW_SDCS) $(VIEW_LEF) $(VIEWS)/$(TOP)_SS.lib $(VIEWS_DIR)/wrapper.v
	sed 's/get_ports wfill_ready\]/get_ports wfill_readiness]/' $(VIEWS)/$(TOP)_func.sdc > $(VIEWS_DIR)/spoiled.sdc
	grep -q wfill_readiness $(VIEWS_DIR)/spoiled.sdc
	if $(call check_sdc,$(VIEWS_DIR)/spoiled.sdc,$(LOGS)/check_sdc_bad.log); then echo "the check passed a spoiled SDC"; exit 1; fi
	sed -n '/^reading constraints/,$$p' $(LOGS)/check_sdc_bad.log | $(timer_warnings)
