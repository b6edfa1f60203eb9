ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/data/datapath
RTL := $(ROOT)/rtl
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-INITIALDLY -Wno-LATCH -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND

MODELS := $(CURDIR)/cell_models.v
FRONT := $(RTL)/probe_in.v $(RTL)/probe_fifo.v $(RTL)/proj_array.v $(RTL)/proj_mac.v \
         $(RTL)/clock_gate.v $(RTL)/sram_512x32.v $(RTL)/sram_256x32.v
OUTPUT := $(RTL)/est_out.v $(RTL)/est_cordic.v $(RTL)/clock_gate.v

BENCHES := proj probe est_out

.PHONY: all vectors $(BENCHES)

all: $(BENCHES)

vectors:
	python3 $(CURDIR)/vectors.py $(OUT)

proj probe: vectors
	mkdir -p $(OUT)/$@
	$(VERILATOR) $(VFLAGS) --top-module $@_tb -Mdir $(OUT)/$@/obj $(CURDIR)/$@_tb.sv $(MODELS) $(FRONT) > $(OUT)/$@/build.log
	cd $(OUT) && ./$@/obj/V$@_tb | tee $(OUT)/$@/run.log
	grep -q "^PASS $@" $(OUT)/$@/run.log

est_out: vectors
	mkdir -p $(OUT)/$@
	$(VERILATOR) $(VFLAGS) --top-module $@_tb -Mdir $(OUT)/$@/obj $(CURDIR)/$@_tb.sv $(MODELS) $(OUTPUT) > $(OUT)/$@/build.log
	cd $(OUT) && ./$@/obj/V$@_tb | tee $(OUT)/$@/run.log
	grep -q "^PASS $@" $(OUT)/$@/run.log
