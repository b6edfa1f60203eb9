# bench in the simulator
SIM_THREADS ?= 4
SIM_WORK ?= build/sim
SIM_CELLS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_RTL ?= rtl
SIM_BENCH_FILES := $(SIM_WORK)/bench.f
SIM_BENCH = $(SIM_RUN) --threads $(SIM_THREADS) -f $(SIM_BENCH_FILES) --top ekf_tracker_tb

# SIM_RANDOM=N starts the design from random state N instead of from X
SIM_RANDOM ?=
SIM_START = $(if $(SIM_RANDOM),--two-state=random:$(SIM_RANDOM) --two-state-module ekf_tracker)

# the runs that sign-off makes, taken from design.json
SIM_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: sim-bench $(SIM_BENCH_FILES)

$(SIM_BENCH_FILES): bench-src
	@mkdir -p $(SIM_WORK)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= +incdir+$(SIM_RTL) build/bench/tb/ekf_tracker_tb_pkg.sv build/bench/tb/ekf_tracker_tb.sv \
	  tb/sram_models.v $(sort $(wildcard $(SIM_RTL)/*.v)) $(SIM_CELLS)/primitives.v $(SIM_CELLS)/sky130_fd_sc_hd.v > $@

# The simulator exits 0 after BENCH FAIL, so each run passes only when the last
# line that the bench prints is BENCH PASS.
sim-bench: $(SIM_BENCH_FILES)
	@failed=""; \
	for run in $(SIM_BENCH_RUNS); do \
	  log=$(SIM_WORK)/$$run$(if $(SIM_RANDOM),.random$(SIM_RANDOM)).log; \
	  $(SIM_BENCH) $(SIM_START) +test=$$run +period_ns=12.5 > $$log 2> $$log.err; \
	  status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    echo "$$run: FAIL (exit $$status, $${last:-no BENCH line})"; failed="$$failed $$run"; \
	  else \
	    echo "$$run: BENCH PASS"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
