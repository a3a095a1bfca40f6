# ============================================================================
# Makefile
# Sample tile unit test
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/tile_unit
CLOCKS  ?= 40000
SEED    ?= 1

RTL     := $(ROOT)/rtl/rast_pkg.sv \
           $(ROOT)/rtl/rast_clock_gate.sv \
           $(ROOT)/rtl/rast_booth_mul.sv \
           $(wildcard $(ROOT)/rtl/rast_tile*.sv)

.PHONY: test clean

test: $(BUILD)/obj_dir/Vtile_tb $(BUILD)/tile_vectors_$(SEED).txt
	$(BUILD)/obj_dir/Vtile_tb +vectors=$(BUILD)/tile_vectors_$(SEED).txt | tee $(BUILD)/tile_tb_$(SEED).log
	grep -q '^PASS' $(BUILD)/tile_tb_$(SEED).log

$(BUILD)/tile_vectors_$(SEED).txt: tile_vectors.py $(ROOT)/model/rast_model.py
	mkdir -p $(BUILD)
	python3 tile_vectors.py $@ --clocks $(CLOCKS) --seed $(SEED)

$(BUILD)/obj_dir/Vtile_tb: $(RTL) tile_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --top-module tile_tb -Mdir $(BUILD)/obj_dir $(RTL) tile_tb.sv

clean:
	rm -rf $(BUILD)
