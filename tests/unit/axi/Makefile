# ============================================================================
# Makefile
# AXI4-Lite slave and profile commit unit test
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/axi_unit
SEED    ?= 1
TRIALS  ?= 60

RTL     := $(ROOT)/rtl/rast_pkg.sv \
           $(ROOT)/rtl/models/fakeram7_64x256.sv \
           $(ROOT)/rtl/rast_sram_1p_64x256.sv \
           $(ROOT)/rtl/rast_profile_store.sv \
           $(ROOT)/rtl/rast_axi.sv

TB      := $(BUILD)/obj_dir/Vtb_rast_axi

.PHONY: test clean

test: $(TB)
	$(TB) +seed=$(SEED) +trials=$(TRIALS) | tee $(BUILD)/axi_$(SEED).log
	grep -q '^PASS' $(BUILD)/axi_$(SEED).log

$(TB): $(RTL) tb_rast_axi.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-TIMESCALEMOD --top-module tb_rast_axi -Mdir $(BUILD)/obj_dir $(RTL) tb_rast_axi.sv

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/axi_*.log
