ifndef TECH_MK_INCLUDED
TECH_MK_INCLUDED := 1

comma := ,
empty :=
space := $(empty) $(empty)

TECH_KIT ?= $(PDK_ROOT)/sky130A
TECH_DIR ?= build/tech
TECH_SETTINGS := $(TECH_DIR)/tech.mk

TECH_INPUTS = flow/tech/make_tech.tcl flow/tech/cell_lists.tcl \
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
	tclsh flow/tech/make_tech.tcl $(TECH_KIT) $(TECH_DIR)

FORCE:

endif
