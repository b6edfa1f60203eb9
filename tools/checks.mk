# the project's own four-state check runs its bench through this hook
XPROP_BENCH := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/sim_bench.sh
