# ============================================================================
# Makefile
# Line setup and rsqrt unit tests
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/setup_unit
LINES   ?= 20000
SEED    ?= 1
EXTREME ?= 100000

RTL     := $(ROOT)/rtl/rast_pkg.sv \
           $(ROOT)/rtl/rast_clock_gate.sv \
           $(ROOT)/rtl/rast_booth_mul.sv \
           $(ROOT)/rtl/rast_rsqrt_seed.sv \
           $(ROOT)/rtl/rast_rsqrt.sv \
           $(wildcard $(ROOT)/rtl/rast_setup*.sv)

RSQRT   := $(ROOT)/rtl/rast_booth_mul.sv \
           $(ROOT)/rtl/rast_rsqrt_seed.sv \
           $(ROOT)/rtl/rast_rsqrt.sv

VECTORS := $(BUILD)/prims_$(SEED).hex $(BUILD)/profiles_$(SEED).hex $(BUILD)/records_$(SEED).hex
PLUSARGS = +prims=$(BUILD)/prims_$(SEED).hex +profiles=$(BUILD)/profiles_$(SEED).hex \
           +records=$(BUILD)/records_$(SEED).hex +lines=$(LINES) +verilator+seed+$(SEED) +verilator+quiet

EXTREME_VECTORS := $(BUILD)/prims_extreme_$(SEED).hex $(BUILD)/profiles_extreme_$(SEED).hex \
                   $(BUILD)/records_extreme_$(SEED).hex
EXTREME_PLUSARGS = +prims=$(BUILD)/prims_extreme_$(SEED).hex +profiles=$(BUILD)/profiles_extreme_$(SEED).hex \
                   +records=$(BUILD)/records_extreme_$(SEED).hex +lines=$(EXTREME) \
                   +verilator+seed+$(SEED) +verilator+quiet

.PHONY: test seeds estimate rsqrt setup full_rate extremes clean

test: seeds estimate rsqrt setup full_rate extremes

# ============================================================================
# Seed table
# ============================================================================

seeds:
	python3 check_seed_table.py

# ============================================================================
# Row estimate bound
# ============================================================================

estimate:
	python3 check_row_estimate.py

# ============================================================================
# Reciprocal square root
# ============================================================================

rsqrt: $(BUILD)/rsqrt/Vrsqrt_tb $(BUILD)/rsqrt_vectors_$(SEED).txt
	$(BUILD)/rsqrt/Vrsqrt_tb +vectors=$(BUILD)/rsqrt_vectors_$(SEED).txt +verilator+quiet | tee $(BUILD)/rsqrt_tb_$(SEED).log
	grep -v '^- ' $(BUILD)/rsqrt_tb_$(SEED).log | tail -n 1 | grep -q '^PASS'

$(BUILD)/rsqrt_vectors_$(SEED).txt: rsqrt_vectors.py $(ROOT)/model/rast_model.py
	mkdir -p $(BUILD)
	python3 rsqrt_vectors.py $@ --seed $(SEED)

$(BUILD)/rsqrt/Vrsqrt_tb: $(RSQRT) rsqrt_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --top-module rsqrt_tb -Mdir $(BUILD)/rsqrt $(RSQRT) rsqrt_tb.sv

# ============================================================================
# Line setup
# ============================================================================

setup: $(BUILD)/setup/Vsetup_tb $(VECTORS)
	$(BUILD)/setup/Vsetup_tb $(PLUSARGS) | tee $(BUILD)/setup_tb_$(SEED).log
	grep -v '^- ' $(BUILD)/setup_tb_$(SEED).log | tail -n 1 | grep -q '^PASS'

full_rate: $(BUILD)/setup/Vsetup_tb $(VECTORS)
	$(BUILD)/setup/Vsetup_tb $(PLUSARGS) +full_rate=1 | tee $(BUILD)/setup_full_rate_$(SEED).log
	grep -v '^- ' $(BUILD)/setup_full_rate_$(SEED).log | tail -n 1 | grep -q '^PASS'

$(BUILD)/prims_$(SEED).hex $(BUILD)/profiles_$(SEED).hex &: setup_vectors.py $(ROOT)/model/rast_model.py
	mkdir -p $(BUILD)
	python3 setup_vectors.py $(BUILD)/prims_$(SEED).hex $(BUILD)/profiles_$(SEED).hex --lines $(LINES) --seed $(SEED)

$(BUILD)/records_$(SEED).hex: $(BUILD)/prims_$(SEED).hex $(BUILD)/profiles_$(SEED).hex $(ROOT)/model/rast_model.py
	cd $(ROOT) && python3 -m model.rast_model records $(BUILD)/prims_$(SEED).hex $(BUILD)/profiles_$(SEED).hex -o $@

# ============================================================================
# Extreme lines
# ============================================================================

extremes: $(BUILD)/setup/Vsetup_tb $(EXTREME_VECTORS)
	$(BUILD)/setup/Vsetup_tb $(EXTREME_PLUSARGS) | tee $(BUILD)/setup_extreme_$(SEED).log
	grep -v '^- ' $(BUILD)/setup_extreme_$(SEED).log | tail -n 1 | grep -q '^PASS'

$(BUILD)/prims_extreme_$(SEED).hex $(BUILD)/profiles_extreme_$(SEED).hex &: setup_vectors.py $(ROOT)/model/rast_model.py
	mkdir -p $(BUILD)
	python3 setup_vectors.py $(BUILD)/prims_extreme_$(SEED).hex $(BUILD)/profiles_extreme_$(SEED).hex \
	  --lines $(EXTREME) --seed $(SEED) --extreme

$(BUILD)/records_extreme_$(SEED).hex: $(BUILD)/prims_extreme_$(SEED).hex $(BUILD)/profiles_extreme_$(SEED).hex \
                                      $(ROOT)/model/rast_model.py
	cd $(ROOT) && python3 -m model.rast_model records $(BUILD)/prims_extreme_$(SEED).hex \
	  $(BUILD)/profiles_extreme_$(SEED).hex -o $@

$(BUILD)/setup/Vsetup_tb: $(RTL) setup_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --top-module setup_tb -Mdir $(BUILD)/setup $(RTL) setup_tb.sv

clean:
	rm -rf $(BUILD)
