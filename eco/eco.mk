ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_CONFIG := signoff/ekf_tracker_eco1.toml
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-src eco-synth eco-delta eco-equiv eco-bench eco-host eco-cases

# The frozen design's sources with the ECO's patches applied, in a copy.
# A patch that does not apply exactly, without fuzz, stops here.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch -s < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done

# The patched RTL, synthesized with the base's settings. Every make that
# names the patched netlist gets its sources too, since the netlist's rule
# synthesizes again whatever sources it is given.
ECO_SYNTH_VARS = SYNTH_DIR=$(ECO_DIR)/synth SYNTH_SOURCES="$(ECO_SOURCES)" SYNTH_INCLUDE=$(ECO_SRC)/rtl

eco-synth: eco-src
	$(MAKE) --no-print-directory synth $(ECO_SYNTH_VARS)

# Synthesis maps every module anew after any change, so the delta is shown
# by proof: the registers whose next state differs between the base's
# synthesized netlist and the patched one must be exactly the two error
# counts of cfg_regs and the two read data bits that capture its VERSION.
eco-delta: synth eco-synth
	$(MAKE) --no-print-directory equiv-delta EQUIV_GOLDEN=$(SYNTH_DIR)/$(SYNTH_TOP).v \
	    EQUIV_NETLIST=$(ECO_DIR)/synth/$(SYNTH_TOP).v EQUIV_DELTA_DIR=$(ECO_DIR)/delta
	python3 eco/netlist_delta.py $(SYNTH_DIR)/$(SYNTH_TOP).v $(ECO_DIR)/synth/$(SYNTH_TOP).v \
	    --points $(ECO_DIR)/delta/points.txt > $(ECO_DIR)/delta.txt; \
	status=$$?; grep -E '^(modules|registers|PASS|FAIL)' $(ECO_DIR)/delta.txt; exit $$status

# the patched synthesized netlist proved against the patched RTL
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv $(ECO_SYNTH_VARS) EQUIV_DIR=$(ECO_DIR)/equiv

# the patched model's cases against the committed ones, which must not change
eco-cases: eco-src
	cd $(ECO_SRC) && python3 model/gen_cases.py --check

# the patched host unit benches
eco-host: eco-src
	$(ECO_SRC)/tests/host/run.sh

# The layout ECO on release 1.2's finished database. The finish stage of the
# layout flow then fills and streams it as it does the base, in a work folder
# of its own.
ECO_WORK = $(abspath $(ECO_DIR)/flow)
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/ekf_tracker/base
ECO_PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PNR_CONFIG) \
    WORK_HOME=$(ECO_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(PNR_THREADS) \
    SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) TECH_DIR=$(PNR_TECH)
ECO_LAYOUT_INPUTS = eco/layout.tcl eco/layout_check.tcl eco/check_layout.py eco/layout_delta.py eco/eco.mk $(PNR_WORK)/finish/ekf_tracker.odb $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: eco-layout eco-final
eco-layout: finish
	@hash=$$(cat $(ECO_LAYOUT_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(ECO_LAYOUT)/inputs.sha256 2>/dev/null)" ]; then \
	    echo "eco-layout: inputs unchanged"; \
	else \
	    rm -f $(ECO_LAYOUT)/inputs.sha256 && \
	    $(MAKE) --no-print-directory eco-layout-run && \
	    echo $$hash > $(ECO_LAYOUT)/inputs.sha256; \
	fi

# one pass of eco/layout.tcl on $$input, writing $$stem.odb
ECO_PASS_RUN = ECO_PASS=$$pass ECO_DB_IN=$(abspath $(ECO_LAYOUT))/$$input.odb ECO_DB_OUT=$(abspath $(ECO_LAYOUT))/$$stem.odb \
    ECO_MISSES=$(abspath $(ECO_LAYOUT))/$$input.misses ECO_SYNTH_NETLIST=$(abspath $(SYNTH_DIR)/$(SYNTH_TOP).v) \
    ECO_FUNC_SDC=$(PNR_ROOT)/constraints/ekf_tracker_func.sdc ECO_FLOW_DIR=$(PNR_ROOT)/flow \
    $(ECO_PNR_MAKE) run RUN_SCRIPT=$(PNR_ROOT)/eco/layout.tcl RUN_LOG_NAME_STEM=eco1_$$stem \
    > $(ECO_LAYOUT)/$$stem.log 2>&1 || { tail -20 $(ECO_LAYOUT)/$$stem.log; exit 1; }

# each corner of $$stem.odb extracted and checked in a session of its own
ECO_CHECK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_CHECKS = $(foreach corner,$(ECO_CHECK_CORNERS),CHECK_LIBS="$(VIEW_LIBS_$(corner))" \
    CHECK_RULES=$(VIEW_RULES_$(corner)) CHECK_CORNER=$(corner) CHECK_DB=$(ECO_LAYOUT)/$$stem.odb \
    CHECK_SDC=$(PNR_ROOT)/constraints/ekf_tracker_func.sdc CHECK_OUT=$(ECO_LAYOUT)/$${stem}_$(corner).tsv \
    $(OPENROAD_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/eco/layout_check.tcl \
    > $(ECO_LAYOUT)/$${stem}_$(corner).log 2>&1 || { tail -5 $(ECO_LAYOUT)/$${stem}_$(corner).log; exit 1; };)

# The logic pass, then up to two repair passes while the check finds a
# miss; the layout that passes the check goes on to the finish stage.
.PHONY: eco-layout-run
eco-layout-run:
	rm -rf $(ECO_LAYOUT) $(ECO_WORK)
	mkdir -p $(ECO_LAYOUT) $(ECO_RESULTS)
	cp $(PNR_WORK)/finish/ekf_tracker.odb $(ECO_LAYOUT)/start.odb
	input=start; pass=logic; stem=logic; \
	for round in 1 2 3; do \
	    $(ECO_PASS_RUN); \
	    grep -E 'FLW-(0988|0989|0990|0997|1000|1003|1008|1009)' $(ECO_LAYOUT)/$$stem.log; \
	    $(ECO_CHECKS) \
	    if python3 eco/check_layout.py --misses $(ECO_LAYOUT)/$$stem.misses $(ECO_LAYOUT)/$${stem}_*.tsv \
	        > $(ECO_LAYOUT)/$$stem.check; then cat $(ECO_LAYOUT)/$$stem.check; break; fi; \
	    cat $(ECO_LAYOUT)/$$stem.check; \
	    if [ $$round = 3 ]; then echo "eco-layout: misses left after two repair passes"; exit 1; fi; \
	    input=$$stem; pass=repair; stem=repair_$$round; \
	done; \
	cp $(ECO_LAYOUT)/$$stem.odb $(ECO_RESULTS)/5_route.odb
	cp $(PNR_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	python3 $(PNR_ROOT)/flow/gds_layers.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(ECO_WORK)/sky130hd_fill.lyt
	$(ECO_PNR_MAKE) do-finish > $(ECO_LAYOUT)/finish.log 2>&1 || { tail -20 $(ECO_LAYOUT)/finish.log; exit 1; }
	$(ECO_PNR_MAKE) do-gds KLAYOUT_TECH_FILE=$(ECO_WORK)/sky130hd_fill.lyt > $(ECO_LAYOUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	klayout -zz -r $(PNR_ROOT)/flow/gds_pins.py -rd gds=$(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_DIR)/final
	cd $(ECO_RESULTS) && for suffix in odb def gds v; do cp 6_final.$$suffix $(abspath $(ECO_DIR))/final/ekf_tracker.$$suffix; done
	python3 eco/layout_delta.py $(PNR_WORK)/final/ekf_tracker.def $(ECO_DIR)/final/ekf_tracker.def \
	    --nets $(ECO_LAYOUT)/rerouted.txt > $(ECO_LAYOUT)/delta.txt || { cat $(ECO_LAYOUT)/delta.txt; exit 1; }
	grep -v '^  added' $(ECO_LAYOUT)/delta.txt

# what sign-off of the ECO reads: its sources, the patched synthesized
# netlist and the finished layout
eco-final: eco-synth eco-layout

# The ECO's layout against the patched synthesized netlist, which eco-equiv
# proves against the patched RTL.
.PHONY: eco-equiv-layout
eco-equiv-layout:
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN=$(ECO_DIR)/synth/$(SYNTH_TOP).v \
	    EQUIV_NETLIST=$(ECO_DIR)/final/$(SYNTH_TOP).v EQUIV_NETLISTS_DIR=$(ECO_DIR)/equiv_layout

# Timing views and their check on the ECO's layout, by the base's rules,
# from a copy laid out where those rules look for the finished design.
.PHONY: eco-views
eco-views:
	rm -rf $(ECO_DIR)/views_from
	mkdir -p $(ECO_DIR)/views_from/finish
	for suffix in odb def gds v; do cp $(ECO_DIR)/final/ekf_tracker.$$suffix $(ECO_DIR)/views_from/finish/; done
	$(MAKE) --no-print-directory -o finish check-views PNR_WORK=$(abspath $(ECO_DIR)/views_from) \
	    VIEWS=$(abspath $(ECO_DIR)/views) VIEWS_CHECK=$(abspath $(ECO_DIR)/checks/views)

# The ECO's views against release 1.2's, which the base's check-views has
# built: the LEF must not change, and every arc must stay within 2%.
.PHONY: eco-compare-views
eco-compare-views:
	python3 eco/compare_views.py --lef build/views/ekf_tracker.lef $(ECO_DIR)/views/ekf_tracker.lef \
	    $(foreach corner,$(VIEW_CORNERS),--lib $(corner) build/views/ekf_tracker_$(corner).lib \
	    $(ECO_DIR)/views/ekf_tracker_$(corner).lib) | tee $(ECO_DIR)/views_compare.txt; exit $${PIPESTATUS[0]}

# the project's own checks of the ECO, each run whatever the others give
ECO_OWN_CHECKS = eco-delta eco-equiv eco-equiv-layout eco-cases eco-host eco-check-cases eco-scan eco-xprop eco-views \
    eco-compare-views

.PHONY: eco-own-checks eco-scan eco-xprop eco-check-cases
eco-own-checks:
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

eco-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_DIR)/final/ekf_tracker.v \
	    SCAN_REPORT=$(PNR_WORK)/logs/sky130hd/ekf_tracker/base/3_3_place_gp.log

eco-xprop:
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(ECO_DIR)/final/ekf_tracker.v

# each of the ECO's own checks fails on a doctored input
eco-check-cases:
	eco/check_cases.sh $(ECO_DIR)/cases

# checks of the ECO on every landing: the patches, the patched model, unit
# benches and sign-off bench, the patched netlist's proof and its delta
.PHONY: ci-eco
ci-eco:
	status=0; \
	for check in eco-cases eco-host eco-equiv eco-delta eco-check-cases; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_function || status=1; \
	exit $$status

# the changed area of the ECO's layout, its new cells highlighted
.PHONY: eco-picture
eco-picture:
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO_DIR)/final/ekf_tracker.def PICTURE_CELLS='u_cfg_regs/eco1_*' \
	    PICTURE_FILE=$(ECO_DIR)/final/eco1_area.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash $(PNR_ROOT)/eco/picture.tcl
