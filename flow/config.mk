# paths
FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
TECH_DIR ?= $(PROJECT_DIR)/build/tech
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# design
export DESIGN_NAME = ekf_tracker
export DESIGN_NICKNAME = ekf_tracker
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/ekf_tracker.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth/ekf_tracker.sdc
export NUM_CORES ?= 8

# technology set-up, wire estimates and stage margins; the core clock binds
# setup repair
STAGE_MARGIN_PERIOD_NS = 12.5
include $(FLOW_DIR)/tech/block.mk

# memories
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(TECH_SRAM_LEFS)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TECH_SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TECH_SRAM_LIBS)

# floorplan: the first arrangement, or one of those tried at the die area
# goal's outline (paired, island, turned)
export FLOORPLAN_ARRANGEMENT ?=
# The turned arrangement's five turned macros have no supply hook-up
# (runs/outline-4.rst, section Not done), so the flow stops before it can
# carry unpowered macros into placement. Its scripts stay with the record.
ifeq ($(FLOORPLAN_ARRANGEMENT),turned)
$(error FLOORPLAN_ARRANGEMENT = turned stops here: its five turned macros have no supply hook-up (runs/outline-4.rst, section Not done))
endif
ifeq ($(FLOORPLAN_ARRANGEMENT),)
export DIE_AREA = 0 0 2810 1405
export CORE_AREA = 10 10 2800 1395
else
export DIE_AREA = 0 0 2686 1343
export CORE_AREA = 10 10 2676 1333
endif
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl
export TIE_SEPARATION = 5
export REMOVE_ABC_BUFFERS = 0

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_global.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_fences.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_setup.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_setup.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree: timing repair runs in the hook, after the constraints are read
# again with the tree built
export PROJECT_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list "$(CTS_BUF_LIST)" -root_buf $(CTS_ROOT_BUF) -max_skew 0.25
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.15

# global route: repair to the stage margin with the tree built, then diodes
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# detailed route, fill cells and metal fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export USE_FILL = 1

# final report: extraction with the slow corner's rules, no drop analysis
# (the sign-off drop check feeds the straps at their ends)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1

# The GDS is written with a run-time layer file (flow/pnr.mk, finish).
