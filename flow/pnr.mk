PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef OPENROAD_EXE
include $(PNR_ROOT)/tools/tools.mk
endif
include $(PNR_ROOT)/flow/tech/block.mk

PNR_CONFIG = $(PNR_ROOT)/flow/config.mk
PNR_WORK ?= $(PNR_ROOT)/build/flow
PNR_RESULTS = $(PNR_WORK)/results/sky130hd/ekf_tracker/base
PNR_STAMPS = $(PNR_WORK)/stamps
PNR_NETLIST ?= $(PNR_ROOT)/build/base/synth/ekf_tracker.v
PNR_SDC ?= $(PNR_ROOT)/build/base/synth/ekf_tracker.sdc
PNR_TECH ?= $(PNR_ROOT)/build/tech
PNR_THREADS = 8

PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PNR_CONFIG) \
    WORK_HOME=$(PNR_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(PNR_THREADS) \
    SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) TECH_DIR=$(PNR_TECH)

FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_SDC) $(PNR_CONFIG) $(PNR_ROOT)/flow/pnr.mk \
    $(wildcard $(PNR_ROOT)/constraints/*.sdc) $(PNR_ROOT)/flow/tech/layer_rc.tcl $(PNR_ROOT)/flow/tech/block.mk $(PNR_TECH)/tech.mk '$(PNR_TECH)'/*.lib '$(PNR_TECH)'/*.lef \
    $(addprefix $(PNR_ROOT)/flow/,pins.tcl scan_insert.tcl floorplan.tcl outline_turned.tcl $(notdir $(wildcard $(PNR_ROOT)/flow/floorplan_*.tcl)) macro_fences.tcl tapcell.tcl pdn.tcl pdn_pins.tcl)
PLACE_INPUTS = $(PNR_STAMPS)/floorplan $(PNR_CONFIG) $(PLACE_REPAIR_OPTIONS) \
    $(addprefix $(PNR_ROOT)/flow/,place_global.tcl scan_stitch.tcl scan_tree.tcl place_fences.tcl place_setup.tcl place_repair.tcl)

CTS_INPUTS = $(PNR_STAMPS)/place $(PNR_CONFIG) \
    $(addprefix $(PNR_ROOT)/flow/,cts_setup.tcl cts_repair.tcl cts_ports.tcl scan_tree.tcl place_setup.tcl macro_fences.tcl)
GRT_INPUTS = $(PNR_STAMPS)/cts $(PNR_CONFIG) \
    $(addprefix $(PNR_ROOT)/flow/,grt_setup.tcl grt_antennas.tcl place_setup.tcl macro_fences.tcl)
ROUTE_INPUTS = $(PNR_STAMPS)/grt $(PNR_CONFIG)
ECO_INPUTS = $(PNR_STAMPS)/route $(PNR_CONFIG) $(addprefix $(PNR_ROOT)/flow/,eco.tcl eco_trees.tcl eco_extract.tcl route_mend.tcl place_setup.tcl macro_fences.tcl)
CHANGE_INPUTS = $(PNR_STAMPS)/eco $(PNR_CONFIG) $(PNR_ROOT)/eco2/layout.tcl $(PNR_ROOT)/eco2/changes.tsv
FINISH_INPUTS = $(PNR_STAMPS)/change $(PNR_CONFIG) $(addprefix $(PNR_ROOT)/flow/,gds_layers.py gds_pins.py)

# A stage is redone when the hash of its inputs differs from its stamp. The
# technology set-up's files are globbed by the shell when the stage runs:
# globbed by make, a clean checkout hashed the floorplan without them, since
# they did not exist yet, and redid every stage on the next call.
define pnr_stage
.PHONY: $(1)
$(1): $(3)
	@mkdir -p $(PNR_STAMPS)
	@hash=$$$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ "$$$$hash" = "$$$$(cat $(PNR_STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(PNR_STAMPS)/$(1) && \
	    $(MAKE) --no-print-directory -f $(PNR_ROOT)/flow/pnr.mk pnr-run-$(1) && \
	    echo $$$$hash > $(PNR_STAMPS)/$(1); \
	fi
endef

# inside the top makefile the base's netlist and technology set-up come first
ifdef SYNTH_TOP
PNR_PREREQUISITES = base-synth tech
endif

$(eval $(call pnr_stage,floorplan,$(FLOORPLAN_INPUTS),$(PNR_PREREQUISITES)))
$(eval $(call pnr_stage,place,$(PLACE_INPUTS),floorplan))
$(eval $(call pnr_stage,cts,$(CTS_INPUTS),place))
$(eval $(call pnr_stage,grt,$(GRT_INPUTS),cts))
$(eval $(call pnr_stage,route,$(ROUTE_INPUTS),grt))
$(eval $(call pnr_stage,eco,$(ECO_INPUTS),route))
$(eval $(call pnr_stage,change,$(CHANGE_INPUTS),eco))
$(eval $(call pnr_stage,finish,$(FINISH_INPUTS),change))

.PHONY: pnr-run-floorplan pnr-run-place pnr-run-cts pnr-run-grt pnr-run-route pnr-run-eco pnr-run-change pnr-run-finish
pnr-run-floorplan:
	mkdir -p $(PNR_RESULTS) $(PNR_WORK)/floorplan
	rm -f $(PNR_RESULTS)/[1-6]_*
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_MAKE) do-1_synth do-floorplan
	STAGE_DATABASE=$(PNR_RESULTS)/2_floorplan.odb STAGE_OUTPUT=$(PNR_WORK)/floorplan/ekf_tracker \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/save_stage.tcl

pnr-run-place:
	mkdir -p $(PNR_WORK)/place
	rm -f $(PNR_RESULTS)/[3-6]_*
	$(PNR_MAKE) do-place
	$(PNR_MAKE) FLOW_STAGE=place do-3_6_place_repair_timing
	cp $(PNR_RESULTS)/3_6_place_repair_timing.odb $(PNR_RESULTS)/3_place.odb
	STAGE_DATABASE=$(PNR_RESULTS)/3_place.odb STAGE_OUTPUT=$(PNR_WORK)/place/ekf_tracker \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/save_stage.tcl

pnr-run-cts:
	mkdir -p $(PNR_WORK)/cts
	rm -f $(PNR_RESULTS)/4_*
	$(PNR_MAKE) FLOW_STAGE=cts do-cts
	STAGE_DATABASE=$(PNR_RESULTS)/4_cts.odb STAGE_OUTPUT=$(PNR_WORK)/cts/ekf_tracker \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/save_stage.tcl

pnr-run-grt:
	mkdir -p $(PNR_WORK)/grt
	rm -f $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_*
	$(PNR_MAKE) FLOW_STAGE=grt do-5_1_grt
	STAGE_DATABASE=$(PNR_RESULTS)/5_1_grt.odb STAGE_OUTPUT=$(PNR_WORK)/grt/ekf_tracker \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/save_stage.tcl
	cp $(PNR_WORK)/reports/sky130hd/ekf_tracker/base/congestion.rpt $(PNR_WORK)/grt/congestion.rpt

pnr-run-route:
	mkdir -p $(PNR_WORK)/route
	rm -f $(PNR_RESULTS)/5_2_* $(PNR_RESULTS)/5_3_* $(PNR_RESULTS)/5_route* $(PNR_RESULTS)/6_*
	$(PNR_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_DATABASE=$(PNR_RESULTS)/5_route.odb STAGE_OUTPUT=$(PNR_WORK)/route/ekf_tracker \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/save_stage.tcl
	cp $(PNR_WORK)/reports/sky130hd/ekf_tracker/base/5_route_drc.rpt $(PNR_WORK)/route/drc.rpt

# ECO on the routed database in four passes (flow/eco.tcl), each after each
# corner has been extracted in a session of its own: clock leaves moved, then
# drivers resized, delay cells buffered and hold repaired, then drivers
# resized again on the new routes, twice, with the changed nets routed again
# after each pass.
# It reads the route stage's saved copy and writes the database that the
# change stage reads, so it can run again on the same input.
ECO_HOLD_MARGIN = 0.1
ECO_CLOCK_SLEW_NS = 0.2

# one corner's parasitics of a routed database: $(call eco_extract,DB,NAME)
define eco_extract
	for corner in slow fast; do \
	    rules=$(REPORT_SLOW_RULES); [ $$corner = fast ] && rules=$(REPORT_FAST_RULES); \
	    EXTRACT_DB=$(1) EXTRACT_RULES=$$rules EXTRACT_SPEF=$(PNR_WORK)/eco/$(2)_$$corner.spef \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/eco_extract.tcl \
	        > $(PNR_WORK)/eco/extract_$(2)_$$corner.log 2>&1 || exit 1; \
	done
endef

# one pass of the ECO: $(call eco_pass,PASS,DB_IN,DB_OUT,SDC_OUT)
define eco_pass
	ECO_PASS=$(1) ECO_DB_IN=$(2) ECO_DB_OUT=$(3) ECO_SDC_OUT=$(4) ECO_DONE=$(PNR_WORK)/eco/$(1).done \
	ECO_FUNC_SDC=$(PNR_ROOT)/constraints/ekf_tracker_func.sdc \
	ECO_SPEF_SLOW=$(PNR_WORK)/eco/$(1)_slow.spef ECO_SPEF_FAST=$(PNR_WORK)/eco/$(1)_fast.spef \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW_NS=$(ECO_CLOCK_SLEW_NS) \
	    $(PNR_MAKE) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1) > $(PNR_WORK)/eco/$(1).log 2>&1
	grep -E 'FLW-093[0-4]' $(PNR_WORK)/eco/$(1).log | grep -v FLW-0932 || true
	test -f $(PNR_WORK)/eco/$(1).done
endef

# Nets that extraction finds touching another net's metal are routed again
# (flow/route_mend.tcl), up to three rounds, before the ECO starts.
pnr-run-eco:
	mkdir -p $(PNR_WORK)/eco
	rm -f $(PNR_RESULTS)/6_* $(PNR_WORK)/eco/*
	cp $(PNR_WORK)/route/ekf_tracker.odb $(PNR_WORK)/eco/routed.odb
	for round in 1 2 3 4; do \
	    EXTRACT_DB=$(PNR_WORK)/eco/routed.odb EXTRACT_RULES=$(REPORT_SLOW_RULES) EXTRACT_SPEF=$(PNR_WORK)/eco/mend.spef \
	        $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/eco_extract.tcl \
	        > $(PNR_WORK)/eco/extract_mend_$$round.log 2>&1 && break; \
	    nets=$$(sed -n 's/.*RCX-0572\] Net \(.*\) touches metal of another net.*/\1/p' $(PNR_WORK)/eco/extract_mend_$$round.log | sort -u); \
	    if [ -z "$$nets" ] || [ $$round = 4 ]; then tail -5 $(PNR_WORK)/eco/extract_mend_$$round.log; exit 1; fi; \
	    echo "round $$round: routing again $$nets"; \
	    MEND_DB_IN=$(PNR_WORK)/eco/routed.odb MEND_DB_OUT=$(PNR_WORK)/eco/routed.odb MEND_NETS="$$nets" \
	        $(PNR_MAKE) run RUN_SCRIPT=$(PNR_ROOT)/flow/route_mend.tcl RUN_LOG_NAME_STEM=5_4_mend_$$round \
	        > $(PNR_WORK)/eco/mend_$$round.log 2>&1 || { tail -20 $(PNR_WORK)/eco/mend_$$round.log; exit 1; }; \
	done
	rm -f $(PNR_WORK)/eco/mend.spef
	$(call eco_extract,$(PNR_WORK)/eco/routed.odb,clock)
	$(call eco_pass,clock,$(PNR_WORK)/eco/routed.odb,$(PNR_WORK)/eco/clock.odb,$(PNR_WORK)/eco/clock.sdc)
	$(call eco_extract,$(PNR_WORK)/eco/clock.odb,repair)
	$(call eco_pass,repair,$(PNR_WORK)/eco/clock.odb,$(PNR_WORK)/eco/repair.odb,$(PNR_WORK)/eco/repair.sdc)
	$(call eco_extract,$(PNR_WORK)/eco/repair.odb,resize)
	$(call eco_pass,resize,$(PNR_WORK)/eco/repair.odb,$(PNR_WORK)/eco/resize.odb,$(PNR_WORK)/eco/resize.sdc)
	$(call eco_extract,$(PNR_WORK)/eco/resize.odb,resize_again)
	$(call eco_pass,resize_again,$(PNR_WORK)/eco/resize.odb,$(PNR_RESULTS)/5_route.odb,$(PNR_RESULTS)/5_route.sdc)
	rm -f $(PNR_WORK)/eco/*.spef $(PNR_WORK)/eco/clock.odb $(PNR_WORK)/eco/routed.odb $(PNR_WORK)/eco/repair.odb $(PNR_WORK)/eco/resize.odb
	STAGE_DATABASE=$(PNR_RESULTS)/5_route.odb STAGE_OUTPUT=$(PNR_WORK)/eco/ekf_tracker \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/save_stage.tcl

# Release 1.5's ECO on release 1.4's routed database, which the stages above
# rebuild from release 1.4's RTL: the connection changes of eco2/changes.tsv,
# with the touched nets routed again (eco2/layout.tcl). It reads the eco
# stage's saved copy and writes the database that the finish stage reads.
pnr-run-change:
	mkdir -p $(PNR_WORK)/change
	rm -f $(PNR_RESULTS)/6_* $(PNR_WORK)/change/*
	CHANGE_DB_IN=$(PNR_WORK)/eco/ekf_tracker.odb CHANGE_DB_OUT=$(PNR_RESULTS)/5_route.odb \
	CHANGE_LIST=$(PNR_ROOT)/eco2/changes.tsv \
	    $(PNR_MAKE) run RUN_SCRIPT=$(PNR_ROOT)/eco2/layout.tcl RUN_LOG_NAME_STEM=5_5_change \
	    > $(PNR_WORK)/change/change.log 2>&1 || { tail -20 $(PNR_WORK)/change/change.log; exit 1; }
	grep -E 'FLW-102[78]' $(PNR_WORK)/change/change.log
	STAGE_DATABASE=$(PNR_RESULTS)/5_route.odb STAGE_OUTPUT=$(PNR_WORK)/change/ekf_tracker \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/save_stage.tcl

# metal fill, final netlist and DEF, then the GDS with its pins drawn. The
# platform's layer file streams metal fill to no kit layer, so the GDS is
# written with a run-time copy that maps it to the fill datatypes; it is
# named on the command line, since the platform's settings set the layer
# file after the design's (the fill of signoff-2 and signoff-3 was streamed
# by the platform's file).
pnr-run-finish:
	mkdir -p $(PNR_WORK)/finish
	rm -f $(PNR_RESULTS)/6_*
	python3 $(PNR_ROOT)/flow/gds_layers.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(PNR_WORK)/sky130hd_fill.lyt
	$(PNR_MAKE) do-finish
	$(PNR_MAKE) do-gds KLAYOUT_TECH_FILE=$(PNR_WORK)/sky130hd_fill.lyt
	klayout -zz -r $(PNR_ROOT)/flow/gds_pins.py -rd gds=$(PNR_RESULTS)/6_final.gds
	cp $(PNR_RESULTS)/6_final.odb $(PNR_WORK)/finish/ekf_tracker.odb
	cp $(PNR_RESULTS)/6_final.def $(PNR_WORK)/finish/ekf_tracker.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_WORK)/finish/ekf_tracker.gds
	cp $(PNR_RESULTS)/6_final.v $(PNR_WORK)/finish/ekf_tracker.v

# the routed design at the paths that sign-off reads
.PHONY: final
final: finish
	mkdir -p $(PNR_WORK)/final
	cp $(PNR_WORK)/finish/ekf_tracker.def $(PNR_WORK)/finish/ekf_tracker.gds $(PNR_WORK)/final/

# the placed design against the floorplan targets, then each doctored copy of
# it against the check
.PHONY: check-floorplan
check-floorplan:
	PNR_TECH=$(PNR_TECH) $(PNR_ROOT)/scripts/check_floorplan.sh place $(PNR_WORK)/place/ekf_tracker.def
	PNR_TECH=$(PNR_TECH) $(PNR_ROOT)/scripts/check_floorplan_cases.sh $(PNR_WORK)/place/ekf_tracker.def

# picture of a stage's design, the placed one unless PICTURE_STAGE names another
PICTURE_LEFS = $(shell $(PNR_MAKE) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')
PICTURE_STAGE ?= place
ifneq ($(filter route finish,$(PICTURE_STAGE)),)
PICTURE_WIRES = PICTURE_LAYERS="met2 met3 met4"
endif

.PHONY: picture
picture:
	$(PICTURE_WIRES) PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PNR_WORK)/$(PICTURE_STAGE)/ekf_tracker.def \
	    PICTURE_FILE=$(PNR_WORK)/$(PICTURE_STAGE)/ekf_tracker.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash $(PNR_ROOT)/flow/picture.tcl

# timing of a stage in each mode at each corner, one corner loaded at a time
REPORT_SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(TECH_SRAM_LIBS)
REPORT_FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TECH_SRAM_LIBS)
TECH_SRAM_LIBS ?= $(shell sed -n 's/^export TECH_SRAM_LIBS = //p' $(PNR_TECH)/tech.mk)

RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
REPORT_SLOW_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
REPORT_FAST_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# placement and the tree with estimated wires, global route with its routes,
# the finished design extracted with each corner's rules
.PHONY: place-timing cts-timing grt-timing route-timing finish-timing
place-timing cts-timing grt-timing route-timing finish-timing: %-timing:
	mkdir -p $(PNR_WORK)/$*/timing
	rm -f $(PNR_WORK)/$*/timing/*
	for mode in func shift capture; do \
	    for corner in slow fast; do \
	        libs="$(REPORT_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(REPORT_FAST_LIBS)"; \
	        rules=$(REPORT_SLOW_RULES); [ $$corner = fast ] && rules=$(REPORT_FAST_RULES); \
	        REPORT_LIBS="$$libs" REPORT_RC_RULES=$$rules REPORT_DB=$(PNR_WORK)/$*/ekf_tracker.odb REPORT_STAGE=$* \
	        REPORT_SDC=$(PNR_ROOT)/constraints/ekf_tracker_$$mode.sdc REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	        REPORT_OUT=$(PNR_WORK)/$*/timing/$${mode}_$$corner LAYER_PARASITICS_FILE=$(PNR_ROOT)/flow/tech/layer_rc.tcl \
	        $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/report_timing.tcl \
	            > $(PNR_WORK)/$*/timing/$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	done
	cat $(PNR_WORK)/$*/timing/*.txt
	python3 $(PNR_ROOT)/scripts/path_units.py $(PNR_WORK)/$*/timing/func_slow.json 50 3

# The placed design with the functional constraints, then each doctored copy
# of the database or the constraints against the same check.
.PHONY: check-place
check-place:
	export REPORT_SLOW_LIBS="$(REPORT_SLOW_LIBS)" OPENROAD_EXE=$(OPENROAD_EXE) PNR_THREADS=$(PNR_THREADS); \
	$(PNR_ROOT)/scripts/check_place.sh $(PNR_WORK)/place/ekf_tracker.odb \
	    $(PNR_ROOT)/constraints/ekf_tracker_func.sdc $(PNR_WORK)/place/checks.log && \
	$(PNR_ROOT)/scripts/check_place_cases.sh $(PNR_WORK)/place/ekf_tracker.odb \
	    $(PNR_ROOT)/constraints/ekf_tracker_func.sdc

# worst setup slack of each clock after placement, tree and global route
# against 10%, 6% and 3% of its period
.PHONY: check-margins
check-margins: place-timing cts-timing grt-timing
	$(STAGE_MARGIN_CHECK) --clock core_clk --clock fabric_clk $(PNR_WORK)

# Arrival at the 1,000 worst setup endpoints of the extracted routed design
# (func, ss, maximum rules) against the layer table's two estimates of the
# same endpoints: on the global routes, and from the routed design's
# placement with the table's wire values for unrouted nets. The routed design is
# taken before the ECO stage, which moves clock leaves and resizes cells, so
# that every side times the same cells and clock tree. Each estimate also
# times each extracted worst path from its own start (the paired files),
# since its worst path to an endpoint can start at another register.
RC_TABLE ?= $(PNR_ROOT)/flow/tech/layer_rc.tcl
RC_WORK = $(PNR_WORK)/rc

# one estimate of the extracted endpoints: $(call rc_estimate,KIND,DB,TABLE,NAME)
define rc_estimate
	RC_LIBS="$(REPORT_SLOW_LIBS)" RC_DB=$(2) RC_PARASITICS=$(1) \
	    RC_ENDPOINTS=$(RC_WORK)/extracted.tsv RC_OUT=$(RC_WORK)/$(4).tsv RC_PAIRED_OUT=$(RC_WORK)/$(4)_paired.tsv \
	    RC_SDC=$(PNR_ROOT)/constraints/ekf_tracker_func.sdc LAYER_PARASITICS_FILE=$(3) \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/scripts/rc_arrivals.tcl > $(RC_WORK)/$(4).log 2>&1
endef

.PHONY: check-rc
check-rc:
	mkdir -p $(RC_WORK)
	rm -f $(RC_WORK)/*.tsv
	RC_LIBS="$(REPORT_SLOW_LIBS)" RC_DB=$(PNR_WORK)/route/ekf_tracker.odb RC_PARASITICS=extract \
	    RC_RULES=$(REPORT_SLOW_RULES) RC_COUNT=1000 RC_OUT=$(RC_WORK)/extracted.tsv \
	    RC_SDC=$(PNR_ROOT)/constraints/ekf_tracker_func.sdc LAYER_PARASITICS_FILE=$(RC_TABLE) \
	    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/scripts/rc_arrivals.tcl > $(RC_WORK)/extracted.log 2>&1
	$(call rc_estimate,estimate,$(PNR_WORK)/grt/ekf_tracker.odb,$(RC_TABLE),estimated)
	$(call rc_estimate,placement,$(PNR_WORK)/route/ekf_tracker.odb,$(RC_TABLE),placed)
	status=0; \
	echo "global-route estimate:"; \
	python3 $(PNR_ROOT)/scripts/check_rc_correlation.py $(RC_WORK)/estimated.tsv $(RC_WORK)/extracted.tsv \
	    $(RC_WORK)/estimated_paired.tsv || status=1; \
	echo "placement estimate:"; \
	python3 $(PNR_ROOT)/scripts/check_rc_correlation.py $(RC_WORK)/placed.tsv $(RC_WORK)/extracted.tsv \
	    $(RC_WORK)/placed_paired.tsv || status=1; \
	$(PNR_ROOT)/scripts/check_rc_cases.sh $(RC_WORK)/estimated.tsv $(RC_WORK)/extracted.tsv \
	    $(RC_WORK)/estimated_paired.tsv || status=1; \
	exit $$status

include $(PNR_ROOT)/flow/views.mk
