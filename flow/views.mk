# Hand-off views of the finished design: GDS, abstract LEF, final netlist, a
# timing view and SPEF for each corner, each corner in a session of its own,
# and the constraints of each mode as read on the final netlist. The timing
# views are written from a copy of the constraints without the driving cell
# of the inputs, which would count into every arc.
VIEWS = $(PNR_ROOT)/build/views
VIEW_TYPICAL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(TECH_SRAM_LIBS)
REPORT_TYPICAL_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre

.PHONY: views
views: finish
	mkdir -p $(VIEWS)/sdc
	rm -f $(VIEWS)/*.*
	cp $(PNR_ROOT)/constraints/*.sdc $(VIEWS)/sdc/
	sed -i '/^set_driving_cell /d' $(VIEWS)/sdc/ekf_tracker_environment.sdc
	! grep -q set_driving_cell $(VIEWS)/sdc/*.sdc
	cp $(PNR_WORK)/finish/ekf_tracker.gds $(PNR_WORK)/finish/ekf_tracker.v $(VIEWS)/
	for corner in slow fast typical; do \
	    case $$corner in \
	        slow) libs="$(REPORT_SLOW_LIBS)"; rules=$(REPORT_SLOW_RULES);; \
	        fast) libs="$(REPORT_FAST_LIBS)"; rules=$(REPORT_FAST_RULES);; \
	        typical) libs="$(VIEW_TYPICAL_LIBS)"; rules=$(REPORT_TYPICAL_RULES);; \
	    esac; \
	    VIEW_LIBS="$$libs" VIEW_RULES=$$rules VIEW_CORNER=$$corner VIEW_DB=$(PNR_WORK)/finish/ekf_tracker.odb \
	    VIEW_SDC=$(VIEWS)/sdc/ekf_tracker_func.sdc VIEW_OUT=$(VIEWS) \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/write_corner_views.tcl \
	        > $(VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift capture; do \
	    VIEW_LIBS="$(REPORT_SLOW_LIBS)" VIEW_MODE=$$mode VIEW_DB=$(PNR_WORK)/finish/ekf_tracker.odb \
	    VIEW_SDC=$(PNR_ROOT)/constraints/ekf_tracker_$$mode.sdc VIEW_OUT=$(VIEWS) \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/write_mode_views.tcl \
	        > $(VIEWS)/$$mode.log 2>&1 || exit 1; \
	done
	ls -l $(VIEWS)
