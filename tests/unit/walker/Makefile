# ============================================================================
# Makefile
# Stamp walker unit test
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/walker_unit
SEED    ?= 1

RTL     := $(ROOT)/rtl/rast_pkg.sv \
           $(ROOT)/rtl/rast_clock_gate.sv \
           $(wildcard $(ROOT)/rtl/rast_walker*.sv)

TB      := $(BUILD)/obj_dir/Vrast_walker_tb

# ============================================================================
# Cases: mix, lines and testbench settings
# ============================================================================

# Random stalls, stall bursts and input gaps on every kind of line
MIXED_ARGS   := --mix mixed --lines 1500
MIXED_RUN    := +stall_pct=20 +burst_pct=2 +gap_pct=10

EDGES_ARGS   := --mix edges --lines 1500
EDGES_RUN    := +stall_pct=30 +burst_pct=1 +gap_pct=30

# Reset held through a stall in mid-traffic, then the whole set again
RESET_ARGS   := --mix mixed --lines 400
RESET_RUN    := +stall_pct=20 +burst_pct=2 +gap_pct=10 +reset_at=5000

# Back-to-back lines with no stall, where no bubble is allowed
SHORT_ARGS   := --mix short --lines 4000
SHORT_RUN    := +max_bubbles=0

CAD_ARGS     := --mix cad --lines 2000
CAD_RUN      := +max_bubbles=0

CASES        := mixed edges reset short cad

.PHONY: test clean $(CASES)

test: $(CASES)

$(CASES): %: $(TB) $(BUILD)/%_$(SEED)/counts.txt
	$(TB) +vectors=$(BUILD)/$*_$(SEED) +seed=$(SEED) $($(shell echo $* | tr a-z A-Z)_RUN) \
	    | tee $(BUILD)/$*_$(SEED).log
	grep -q '^PASS' $(BUILD)/$*_$(SEED).log

$(BUILD)/%_$(SEED)/counts.txt: walker_vectors.py $(ROOT)/model/rast_model.py
	python3 walker_vectors.py $(BUILD)/$*_$(SEED) --seed $(SEED) $($(shell echo $* | tr a-z A-Z)_ARGS)

$(TB): $(RTL) rast_walker_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --top-module rast_walker_tb -Mdir $(BUILD)/obj_dir $(RTL) rast_walker_tb.sv

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/*_$(SEED) $(BUILD)/*_$(SEED).log
