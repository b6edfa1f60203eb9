include tools/checks.mk

SCAN_NETLIST ?= build/flow/place/ekf_tracker.v
SCAN_REPORT ?= $(dir $(SCAN_NETLIST))../logs/sky130hd/ekf_tracker/base/3_3_place_gp.log
XPROP_NETLIST ?= build/flow/place/ekf_tracker.v

.PHONY: check-scan check-xprop check-xprop-rtl

# every chain of the netlist, then each broken copy, which must fail
check-scan:
	scripts/check_scan.sh $(SCAN_NETLIST) $(SCAN_REPORT) build/checks/scan/netlist; netlist=$$?; \
	scripts/check_scan_cases.sh $(SCAN_NETLIST) $(SCAN_REPORT); cases=$$?; \
	[ $$netlist -eq 0 ] && [ $$cases -eq 0 ]

# RTL and netlist from unknown state, then each copy with a reset removed
check-xprop:
	SIM_BENCH=$(SIM_BENCH) scripts/check_xprop.sh rtl; rtl=$$?; \
	SIM_BENCH=$(SIM_BENCH) scripts/check_xprop.sh $(XPROP_NETLIST); netlist=$$?; \
	SIM_BENCH=$(SIM_BENCH) scripts/check_xprop_cases.sh $(XPROP_NETLIST); cases=$$?; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ] && [ $$cases -eq 0 ]

check-xprop-rtl:
	SIM_BENCH=$(SIM_BENCH) scripts/check_xprop.sh rtl
