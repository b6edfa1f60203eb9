VIEWS = $(PNR_ROOT)/build/views
VIEWS_DB = $(PNR_WORK)/finish/ekf_tracker.odb
VIEWS_DEF = $(PNR_WORK)/finish/ekf_tracker.def
VIEWS_SDC = $(VIEWS)/sdc/ekf_tracker_func.sdc
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift capture

KIT_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_LIBS_ss_100C_1v60 = $(REPORT_SLOW_LIBS)
VIEW_LIBS_tt_025C_1v80 = $(KIT_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(TECH_SRAM_LIBS)
VIEW_LIBS_ff_n40C_1v95 = $(REPORT_FAST_LIBS)
VIEW_RULES_ss_100C_1v60 = $(REPORT_SLOW_RULES)
VIEW_RULES_tt_025C_1v80 = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RULES_ff_n40C_1v95 = $(REPORT_FAST_RULES)

define newline


endef

# one corner's timing view and SPEF: $(call view_corner,CORNER)
define view_corner
	VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_RULES=$(VIEW_RULES_$(1)) VIEW_CORNER=$(1) VIEW_DB=$(VIEWS_DB) \
	VIEW_SDC=$(VIEWS_SDC) VIEW_OUT=$(VIEWS) \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/write_corner_views.tcl \
	    > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }
endef

# Each corner's timing view and SPEF is written in a session with that corner
# alone loaded, since with several loaded the fast view takes the slow
# clock-to-output. The timing views are written from a copy of the constraints
# without set_driving_cell, whose delay the model would count into every arc.
.PHONY: views
views: finish
	mkdir -p $(VIEWS)/sdc $(VIEWS)/logs
	rm -f $(VIEWS)/*.* $(VIEWS)/sdc/* $(VIEWS)/logs/*
	cp $(PNR_ROOT)/constraints/*.sdc $(VIEWS)/sdc/
	sed -i '/^set_driving_cell /d' $(VIEWS)/sdc/ekf_tracker_environment.sdc
	! grep -q set_driving_cell $(VIEWS)/sdc/*.sdc
	cp $(PNR_WORK)/finish/ekf_tracker.gds $(PNR_WORK)/finish/ekf_tracker.v $(VIEWS)/
	$(foreach corner,$(VIEW_CORNERS),$(call view_corner,$(corner))$(newline))
	for mode in $(VIEW_MODES); do \
	    VIEW_LIBS="$(REPORT_SLOW_LIBS)" VIEW_MODE=$$mode VIEW_DB=$(VIEWS_DB) \
	    VIEW_SDC=$(PNR_ROOT)/constraints/ekf_tracker_$$mode.sdc VIEW_OUT=$(VIEWS) \
	        $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/write_mode_views.tcl \
	        > $(VIEWS)/logs/$$mode.log 2>&1 || { tail -20 $(VIEWS)/logs/$$mode.log; exit 1; }; \
	done
	ls -l $(VIEWS)

# The abstract against the DEF it came from, and each corner's timing view
# against flat timing of the finished design at that corner, read with the
# same constraints; then each doctored copy of the views, which must fail.
VIEWS_CHECK = $(PNR_ROOT)/build/checks/views
VIEWS_LOAD = $(shell sed -n 's/^set_load \([0-9.]*\) .*/\1/p' $(PNR_ROOT)/constraints/ekf_tracker_environment.sdc)
VIEWS_CHECK_ARGS = --lef $(VIEWS)/ekf_tracker.lef --def $(VIEWS_DEF) --load $(VIEWS_LOAD) \
    $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS)/ekf_tracker_$(corner).lib $(VIEWS_CHECK)/flat_$(corner).tsv)

# flat timing of one corner: $(call view_flat,CORNER)
define view_flat
	CHECK_LIBS="$(VIEW_LIBS_$(1))" CHECK_RULES=$(VIEW_RULES_$(1)) CHECK_DB=$(VIEWS_DB) CHECK_SDC=$(VIEWS_SDC) \
	CHECK_OUT=$(VIEWS_CHECK)/flat_$(1).tsv \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/scripts/check_views.tcl \
	    > $(VIEWS_CHECK)/flat_$(1).log 2>&1 || echo "FAIL $(1): flat timing stopped, see $(VIEWS_CHECK)/flat_$(1).log"
endef

.PHONY: check-views
check-views: views
	mkdir -p $(VIEWS_CHECK)
	rm -rf $(VIEWS_CHECK)/*
	$(foreach corner,$(VIEW_CORNERS),$(call view_flat,$(corner))$(newline))
	python3 $(PNR_ROOT)/scripts/check_views.py $(VIEWS_CHECK_ARGS); views=$$?; \
	$(PNR_ROOT)/scripts/check_views_cases.sh $(VIEWS_CHECK)/cases $(VIEWS_CHECK_ARGS); cases=$$?; \
	[ $$views -eq 0 ] && [ $$cases -eq 0 ]

# pin table of the integration notes from the views of the run named by RUN
.PHONY: pin-table
pin-table:
	test -n "$(RUN)"
	python3 $(PNR_ROOT)/scripts/pin_table.py --run $(RUN) $(VIEWS_DEF) $(VIEWS)/ekf_tracker.lef \
	    $(PNR_ROOT)/doc/integration_pins.rst
