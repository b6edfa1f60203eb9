# Included both by a block's own makefiles, where it makes the set-up, and by
# its layout flow's design configuration (DESIGN_CONFIG set), where it sets the
# flow's variables.
TECH_PACK := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TECH_KIT ?= $(PDK_ROOT)/sky130A
TECH_DIR ?= $(CURDIR)/build/tech

# setup margin after each stage, percent of each clock's period
STAGE_MARGIN_PCT_floorplan = 0
STAGE_MARGIN_PCT_place = 10
STAGE_MARGIN_PCT_cts = 6
STAGE_MARGIN_PCT_grt = 3
STAGE_MARGIN_CHECK = python3 $(TECH_PACK)/check_stage_margins.py \
    $(foreach stage,place cts grt,--margin $(stage)=$(STAGE_MARGIN_PCT_$(stage)))

ifdef DESIGN_CONFIG

# Read by the layout flow, which makes no set-up of its own: the block's
# makefiles make it first. STAGE_MARGIN_PERIOD_NS is the period of the clock
# that binds setup repair, since repair takes one margin for all clocks.
ifndef STAGE_MARGIN_PERIOD_NS
$(error STAGE_MARGIN_PERIOD_NS must be set before flow/tech/block.mk is included)
endif
include $(TECH_DIR)/tech.mk
export LAYER_PARASITICS_FILE = $(TECH_PACK)/layer_rc.tcl

STAGE_MARGIN_floorplan := $(shell awk 'BEGIN { print $(STAGE_MARGIN_PERIOD_NS) * $(STAGE_MARGIN_PCT_floorplan) / 100 }')
STAGE_MARGIN_place := $(shell awk 'BEGIN { print $(STAGE_MARGIN_PERIOD_NS) * $(STAGE_MARGIN_PCT_place) / 100 }')
STAGE_MARGIN_cts := $(shell awk 'BEGIN { print $(STAGE_MARGIN_PERIOD_NS) * $(STAGE_MARGIN_PCT_cts) / 100 }')
STAGE_MARGIN_grt := $(shell awk 'BEGIN { print $(STAGE_MARGIN_PERIOD_NS) * $(STAGE_MARGIN_PCT_grt) / 100 }')
FLOW_STAGE ?= floorplan
export SETUP_MARGIN_NS = $(STAGE_MARGIN_$(FLOW_STAGE))
export SETUP_SLACK_MARGIN = $(SETUP_MARGIN_NS)

else ifndef TECH_MK_INCLUDED

# the set-up from the installed kit, in the block's own makefiles
TECH_MK_INCLUDED := 1
tech_pack_goal := $(.DEFAULT_GOAL)
TECH_SETTINGS := $(TECH_DIR)/tech.mk
TECH_INPUTS = $(TECH_PACK)/make_tech.tcl $(TECH_PACK)/cell_lists.tcl \
    $(TECH_KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(TECH_KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
    $(wildcard $(TECH_KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib) \
    $(wildcard $(TECH_KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef)

# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the hash of
# the files and words changes, so that make rebuilds on content, not on dates.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: tech FORCE
tech: $(TECH_SETTINGS)

$(TECH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TECH_INPUTS),$(TECH_KIT))

$(TECH_SETTINGS): $(TECH_DIR)/inputs.sha256
	tclsh $(TECH_PACK)/make_tech.tcl $(TECH_KIT) $(TECH_DIR)

FORCE:

.DEFAULT_GOAL := $(tech_pack_goal)
endif
