ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_CONFIG := signoff/ekf_tracker_eco1.toml
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-src eco-synth eco-delta eco-equiv eco-bench eco-host eco-cases

# The frozen design's sources with the ECO's patches applied, in a copy.
# A patch that does not apply exactly, without fuzz, stops here.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch -s < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done

# the patched RTL, synthesized with the base's settings
eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_SOURCES="$(ECO_SOURCES)" SYNTH_INCLUDE=$(ECO_SRC)/rtl

# Synthesis maps every module anew after any change, so the delta is shown
# by proof: the registers whose next state differs between the base's
# synthesized netlist and the patched one must be exactly the two error
# counts of cfg_regs and the two read data bits that capture its VERSION.
eco-delta: synth eco-synth
	$(MAKE) --no-print-directory equiv-delta EQUIV_GOLDEN=$(SYNTH_DIR)/$(SYNTH_TOP).v \
	    EQUIV_NETLIST=$(ECO_DIR)/synth/$(SYNTH_TOP).v EQUIV_DELTA_DIR=$(ECO_DIR)/delta
	python3 eco/netlist_delta.py $(SYNTH_DIR)/$(SYNTH_TOP).v $(ECO_DIR)/synth/$(SYNTH_TOP).v \
	    --points $(ECO_DIR)/delta/points.txt > $(ECO_DIR)/delta.txt; \
	status=$$?; grep -E '^(modules|registers|PASS|FAIL)' $(ECO_DIR)/delta.txt; exit $$status

# the patched synthesized netlist proved against the patched RTL
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_DIR)/synth EQUIV_DIR=$(ECO_DIR)/eqcheck

# the patched model's cases against the committed ones, which must not change
eco-cases: eco-src
	cd $(ECO_SRC) && python3 model/gen_cases.py --check

# the patched host unit benches
eco-host: eco-src
	$(ECO_SRC)/tests/host/run.sh
