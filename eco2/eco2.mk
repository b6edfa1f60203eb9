# Release 1.5 is an ECO on release 1.4's routed database. The layout's base is
# synthesized from release 1.4's RTL, a copy of rtl/ with eco2/base_rtl.patch
# applied, and the layout flow rebuilds release 1.4's routed database from
# it; the flow's change stage then applies eco2/changes.tsv to that database
# (flow/pnr.mk), and eco2/netlist.py applies the same changes to the base's
# synthesized netlist, which gives the ECO's synthesized netlist that sign-off
# reads. A patch that does not apply exactly, without fuzz, stops here.
BASE_DIR = build/base
BASE_SOURCES = $(addprefix $(BASE_DIR)/,$(SYNTH_SOURCES))
BASE_SYNTH_VARS = SYNTH_DIR=$(BASE_DIR)/synth SYNTH_SOURCES="$(BASE_SOURCES)" SYNTH_INCLUDE=$(BASE_DIR)/rtl
ECO2_DIR = build/eco2
ECO2_NETLIST = $(ECO2_DIR)/synth/$(SYNTH_TOP).v

.PHONY: base-src base-synth eco2-synth check-eco

base-src:
	rm -rf $(BASE_DIR)/rtl
	mkdir -p $(BASE_DIR)
	cp -r rtl $(BASE_DIR)/
	patch -d $(BASE_DIR) -p1 -F0 --no-backup-if-mismatch -s < eco2/base_rtl.patch \
	    || { echo "base-src: eco2/base_rtl.patch does not apply"; exit 1; }

base-synth: base-src
	$(MAKE) --no-print-directory synth $(BASE_SYNTH_VARS)

eco2-synth: base-synth
	mkdir -p $(ECO2_DIR)/synth
	python3 eco2/netlist.py eco2/changes.tsv $(BASE_DIR)/synth/$(SYNTH_TOP).v $(ECO2_NETLIST)

# The registers whose next state differs between the ECO's synthesized netlist
# and the base's must be exactly those of eco2/delta.txt, by proof; the base's
# netlist taken as the ECO's must fail that comparison. The ECO's netlist is
# not proved against the RTL here: the reference that synthesis writes from
# the RTL holds the registers of its own netlist, and a register that the
# base's synthesis kept and the RTL's dropped as constant
# (u_probe_in.u_fifo.read_index[4]) left the proof without a partner for it.
# Sign-off proves the final netlist against the RTL.
check-eco: eco2-synth
	status=0; \
	$(MAKE) --no-print-directory equiv-delta EQUIV_GOLDEN=$(BASE_DIR)/synth/$(SYNTH_TOP).v \
	    EQUIV_NETLIST=$(ECO2_NETLIST) EQUIV_DELTA_DIR=$(ECO2_DIR)/delta || status=1; \
	python3 eco2/check_delta.py eco2/delta.txt $(ECO2_DIR)/delta/points.txt || status=1; \
	if $(MAKE) --no-print-directory equiv-delta EQUIV_GOLDEN=$(BASE_DIR)/synth/$(SYNTH_TOP).v \
	        EQUIV_NETLIST=$(BASE_DIR)/synth/$(SYNTH_TOP).v EQUIV_DELTA_DIR=$(ECO2_DIR)/delta_case \
	        > $(ECO2_DIR)/delta_case.log 2>&1 && \
	    python3 eco2/check_delta.py eco2/delta.txt $(ECO2_DIR)/delta_case/points.txt >> $(ECO2_DIR)/delta_case.log; then \
	    echo "check-eco: the base's netlist passed the delta's comparison"; status=1; \
	else \
	    echo "check-eco: case caught: the base's netlist fails the delta's comparison"; \
	fi; \
	exit $$status
