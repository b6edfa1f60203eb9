SHELL := /bin/bash
.DEFAULT_GOAL := place

ENGINE_MULTIPLIERS ?= 4
export ENGINE_MULTIPLIERS

SIGNOFF_CONFIG := signoff/ekf_tracker.toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/synth.mk
include eco2/eco2.mk
include flow/pnr.mk
-include scripts/checks.mk

.PHONY: signoff own-checks bench-src test ci ci-cases ci-xprop ci-test-enable ci-function ci-host ci-sram ci-engine ci-flow ci-early ci-floorplan ci-equiv cases bench signoff-function

# checks on every landing
test: ci

ci: ci-cases ci-function ci-host ci-sram ci-engine ci-flow ci-floorplan ci-xprop ci-test-enable ci-equiv ci-early

ci-cases:
	python3 model/gen_cases.py --check

# The top-level bench stays as it was locked at release 1.2, and the changes
# since then are a patch, applied to a copy that sign-off runs. A patch that
# does not apply exactly, without fuzz, stops here.
BENCH_PATCH = tb/ekf_tracker_tb.patch

bench-src:
	rm -rf build/bench
	mkdir -p build/bench
	cp -r tb build/bench/
	patch -d build/bench -p1 -F0 --no-backup-if-mismatch -s < $(BENCH_PATCH) || { echo "bench-src: $(BENCH_PATCH) does not apply"; exit 1; }

ci-function: bench-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# unit benches of the host path, among them the frame counts' minus-two
# step that the top-level bench does not reach
ci-host:
	tests/host/run.sh

# unit bench of the SRAM wrappers' clock gates
ci-sram:
	tests/sram/run.sh

# the engine's and the function unit's unit benches
ci-engine:
	python3 tests/engine/run_bench.py --four-state
	python3 tests/engine/run_func_unit.py

ci-flow: place
	$(MAKE) --no-print-directory check-place

ci-floorplan: place
	$(MAKE) --no-print-directory check-floorplan

ci-test-enable: place
	$(MAKE) --no-print-directory check-test-enable

ci-xprop: place
	$(MAKE) --no-print-directory check-xprop

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_WORK)/place/ekf_tracker.def --out $(SIGNOFF_OUT)/early

# The placed netlist is proved against the base's synthesized one, which is
# proved against release 1.4's RTL; the ECO's synthesized netlist must differ
# from the base's in exactly the registers of eco2/delta.txt.
ci-equiv: place
	$(MAKE) --no-print-directory equiv $(BASE_SYNTH_VARS) EQUIV_DIR=$(BASE_DIR)/equiv
	$(MAKE) --no-print-directory equiv-netlists $(BASE_SYNTH_VARS) EQUIV_NETLIST=$(PNR_WORK)/place/ekf_tracker.v
	$(MAKE) --no-print-directory check-eco

# quick bench while working
bench: bench-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# generated test cases
cases:
	python3 model/gen_cases.py

# every stage from a clean checkout to GDS, the whole sign-off, then the
# project's own checks; a failure of one does not stop the others
signoff: final eco2-synth bench-src
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/ekf_tracker || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	for check in check-eco check-floorplan check-place check-margins check-rc check-scan check-xprop check-views check-test-enable; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status
