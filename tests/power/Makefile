# run from the repository root: make -f tests/power/Makefile
POWER_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include tools/tools.mk

POWER_WORK ?= build/power
POWER_LOG := $(POWER_WORK)/macro_access.log

.PHONY: macro-access

# The simulator exits 0 after BENCH FAIL, so the log is checked for the
# bench's verdict and for the monitor's closing count.
macro-access: $(SIM_BENCH_FILES)
	@mkdir -p $(POWER_WORK)
	$(SIM_RUN) --threads $(SIM_THREADS) -f $(SIM_BENCH_FILES) $(POWER_DIR)/macro_access.sv \
	  --top ekf_tracker_tb --top macro_access +test=workload +period_ns=12.5 > $(POWER_LOG) 2> $(POWER_LOG).err
	@grep -q '^BENCH PASS$$' $(POWER_LOG) && ! grep -q '^BENCH FAIL' $(POWER_LOG) \
	  || { echo "workload: no BENCH PASS, see $(POWER_LOG)"; exit 1; }
	@grep -q '^MACRO_ACCESS total ' $(POWER_LOG) \
	  || { echo "workload: no closing count, see $(POWER_LOG)"; exit 1; }
	@grep -E '^FIGURE (frame|latency)_cycles|^MACRO_ACCESS (ports|total)' $(POWER_LOG)
