# Proves EQUIV_NETLIST equal to the RTL, register by register. The reference is
# the RTL as synthesis read it (words.v), with the registers of its netlist. The
# checker refuses inputs through a link or in its own folder, so it runs in the
# real folder with copies below it.
EQUIV_DIR ?= build/eqcheck
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQUIV_REFERENCE ?= $(SYNTH_DIR)/words.v
EQUIV_CLOCKS ?= core_clk fabric_clk
EQUIV_CONSTANTS ?= scan_en:0
EQUIV_REMOVED ?= scan_out

EQUIV_LIBS = $(TECH_SLOW_LIB) $(wildcard $(TECH_DIR)/*.lib)
TECH_SLOW_LIB = $(TECH_KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
.SECONDEXPANSION:
equiv: $$(EQUIV_NETLIST) $$(SYNTH_DIR)/$$(SYNTH_TOP).v
	@test -s $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -s $(EQUIV_REFERENCE) || { echo "equiv: no reference $(EQUIV_REFERENCE)"; exit 1; }
	real=$$(realpath -m $(EQUIV_DIR)) && rm -rf $$real && mkdir -p $$real/in && \
	cp $(EQUIV_LIBS) $$real/in/ && \
	tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(EQUIV_REFERENCE) $$real/in/words.v $(SYNTH_TOP) $(EQUIV_REMOVED) && \
	tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(EQUIV_NETLIST) $$real/in/net.v $(SYNTH_TOP) $(EQUIV_REMOVED) && \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'in/$(notdir $(lib))'))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))|" \
	    -e "s|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma) ,$(EQUIV_CONSTANTS)))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    $(TOOLS_DIR)/eqcheck_job.yaml > $$real/job.yaml && \
	cd $$real && $(EQUIV_EXE) --config job.yaml > result.txt 2>&1; status=$$?; \
	grep -h "Verdict" $$real/result.txt || tail -5 $$real/result.txt; exit $$status

# Proves a later netlist of the layout flow equal to the synthesized one. With
# equiv on the synthesized netlist this carries the proof to the RTL: repair
# restructures the multipliers far enough that a direct proof against words.v
# ran out of its budget, while the two netlists still share most of their nets.
EQUIV_GOLDEN ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQUIV_NETLISTS_DIR ?= build/eqcheck_netlists

.PHONY: equiv-netlists
equiv-netlists: $$(EQUIV_NETLIST) $$(EQUIV_GOLDEN)
	@test -s $(EQUIV_NETLIST) || { echo "equiv-netlists: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -s $(EQUIV_GOLDEN) || { echo "equiv-netlists: no golden netlist $(EQUIV_GOLDEN)"; exit 1; }
	real=$$(realpath -m $(EQUIV_NETLISTS_DIR)) && rm -rf $$real && mkdir -p $$real/in && \
	cp $(EQUIV_LIBS) $$real/in/ && \
	tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(EQUIV_GOLDEN) $$real/in/golden.v $(SYNTH_TOP) $(EQUIV_REMOVED) && \
	tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(EQUIV_NETLIST) $$real/in/net.v $(SYNTH_TOP) $(EQUIV_REMOVED) && \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'in/$(notdir $(lib))'))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))|" \
	    -e "s|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma) ,$(EQUIV_CONSTANTS)))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    $(TOOLS_DIR)/eqcheck_netlists.yaml > $$real/job.yaml && \
	cd $$real && $(EQUIV_EXE) --config job.yaml > result.txt 2>&1; status=$$?; \
	grep -h "Verdict" $$real/result.txt || tail -5 $$real/result.txt; exit $$status

# Lists every register whose next state differs between two netlists, for an
# ECO's logic delta. The proof runs in one sweep over the points paired by
# name, which lists each point as differing or open; any open point fails,
# and the differing ones go to EQUIV_DELTA_POINTS, one a line.
EQUIV_DELTA_DIR ?= build/eqcheck_delta
EQUIV_DELTA_POINTS ?= $(EQUIV_DELTA_DIR)/points.txt

.PHONY: equiv-delta
equiv-delta: $$(EQUIV_NETLIST) $$(EQUIV_GOLDEN)
	@test -s $(EQUIV_NETLIST) || { echo "equiv-delta: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -s $(EQUIV_GOLDEN) || { echo "equiv-delta: no golden netlist $(EQUIV_GOLDEN)"; exit 1; }
	real=$$(realpath -m $(EQUIV_DELTA_DIR)) && rm -rf $$real && mkdir -p $$real/in && \
	cp $(EQUIV_LIBS) $$real/in/ && \
	tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(EQUIV_GOLDEN) $$real/in/golden.v $(SYNTH_TOP) $(EQUIV_REMOVED) && \
	tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(EQUIV_NETLIST) $$real/in/net.v $(SYNTH_TOP) $(EQUIV_REMOVED) && \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'in/$(notdir $(lib))'))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))|" \
	    -e "s|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma) ,$(EQUIV_CONSTANTS)))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    $(TOOLS_DIR)/eqcheck_netlists.yaml > $$real/job.yaml && \
	echo "search: points" >> $$real/job.yaml && \
	cd $$real && { $(EQUIV_EXE) --config job.yaml > result.txt 2>&1; true; } && \
	python3 $(abspath $(TOOLS_DIR))/eqcheck_points.py report.json > $(abspath $(EQUIV_DELTA_POINTS))
