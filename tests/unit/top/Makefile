# ============================================================================
# Makefile
# Top-level bring-up test against the model
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/top_unit
SEED    ?= 1
LINES   ?= 24

RTL     := $(ROOT)/rtl/rast_pkg.sv \
           $(wildcard $(ROOT)/rtl/models/*.sv) \
           $(filter-out $(ROOT)/rtl/rast_pkg.sv, $(wildcard $(ROOT)/rtl/rast*.sv))

TB      := $(BUILD)/obj_dir/Vtb_rast_top
CASE    := $(BUILD)/case_$(SEED)

# ============================================================================
# Runs: ready always high, and ready low on 30% of clocks with input gaps
# ============================================================================

STREAM_RUN       := +ready_low_pct=0 +gap_pct=0
BACKPRESSURE_RUN := +ready_low_pct=30 +gap_pct=20

RUNS    := stream backpressure

.PHONY: test clean $(RUNS)

test: $(RUNS)

$(RUNS): %: $(TB) $(CASE)/counts.txt
	$(TB) +case=$(CASE) +seed=$(SEED) $($(shell echo $* | tr a-z A-Z)_RUN) | tee $(BUILD)/$*_$(SEED).log
	grep -q '^PASS' $(BUILD)/$*_$(SEED).log

$(CASE)/counts.txt: top_vectors.py $(ROOT)/model/rast_model.py
	python3 top_vectors.py $(CASE) --seed $(SEED) --lines $(LINES)

$(TB): $(RTL) tb_rast_top.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_rast_top -Mdir $(BUILD)/obj_dir $(RTL) tb_rast_top.sv

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/case_* $(BUILD)/*.log
