# the project's own four-state check runs its bench through this hook
SIM_BENCH := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/sim_bench.sh
