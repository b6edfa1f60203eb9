TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS)

# place and route, through the ORFS makefile
OPENROAD_EXE ?= /usr/local/bin/laypnr
export PLACE_REPAIR_OPTIONS := $(abspath $(TOOLS_DIR)/place_repair_options.tcl)

# simulation
SIM_EXE ?= poppy
SIM_RUN = $(SIM_EXE) sim

# equivalence
EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

include $(TOOLS_DIR)/eqcheck.mk
include $(TOOLS_DIR)/sim.mk
