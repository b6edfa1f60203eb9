include tools/checks.mk

SCAN_NETLIST ?= build/flow/place/ekf_tracker.v
SCAN_REPORT ?= $(dir $(SCAN_NETLIST))../logs/sky130hd/ekf_tracker/base/3_3_place_gp.log
XPROP_NETLIST ?= build/flow/place/ekf_tracker.v
TEST_ENABLE_DB ?= $(PNR_WORK)/place/ekf_tracker.odb
TEST_ENABLE_WORK ?= build/checks/test_enable

.PHONY: check-scan check-xprop check-xprop-rtl check-test-enable

# every chain of the netlist, then each broken copy, which must fail
check-scan:
	scripts/check_scan.sh $(SCAN_NETLIST) $(SCAN_REPORT) build/checks/scan/netlist; netlist=$$?; \
	scripts/check_scan_cases.sh $(SCAN_NETLIST) $(SCAN_REPORT); cases=$$?; \
	[ $$netlist -eq 0 ] && [ $$cases -eq 0 ]

# RTL and netlist from unknown state, then each copy with a reset removed
check-xprop:
	SIM_BENCH=$(XPROP_BENCH) scripts/check_xprop.sh rtl; rtl=$$?; \
	SIM_BENCH=$(XPROP_BENCH) scripts/check_xprop.sh $(XPROP_NETLIST); netlist=$$?; \
	SIM_BENCH=$(XPROP_BENCH) scripts/check_xprop_cases.sh $(XPROP_NETLIST); cases=$$?; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ] && [ $$cases -eq 0 ]

check-xprop-rtl:
	SIM_BENCH=$(XPROP_BENCH) scripts/check_xprop.sh rtl

# scan_en timed in a test mode by the constraints, and by their hand-off
# copies once the views are written, then each doctored copy, which must fail
check-test-enable:
	export REPORT_SLOW_LIBS="$(REPORT_SLOW_LIBS)" REPORT_FAST_LIBS="$(REPORT_FAST_LIBS)" OPENROAD_EXE=$(OPENROAD_EXE); \
	scripts/check_test_enable.sh $(TEST_ENABLE_DB) constraints $(TEST_ENABLE_WORK)/constraints; constraints=$$?; \
	handoff=0; \
	if [ -d $(VIEWS)/sdc ]; then \
	    scripts/check_test_enable.sh $(TEST_ENABLE_DB) $(VIEWS)/sdc $(TEST_ENABLE_WORK)/views; handoff=$$?; \
	else \
	    echo "hand-off constraints not written yet ($(VIEWS)/sdc): not checked"; \
	fi; \
	scripts/check_test_enable_cases.sh $(TEST_ENABLE_DB) constraints $(TEST_ENABLE_WORK)/cases; cases=$$?; \
	[ $$constraints -eq 0 ] && [ $$handoff -eq 0 ] && [ $$cases -eq 0 ]
