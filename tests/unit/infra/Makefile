# ============================================================================
# Makefile
# Unit tests of the memories and coverage return path
# ============================================================================

REPO      ?= $(abspath ../../..)
BUILD_DIR ?= $(REPO)/build/infra_unit
RTL       := $(REPO)/rtl
TEST      := $(REPO)/tests/unit/infra
SEED      ?= 1

VERILATOR       := verilator
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-INITIALDLY

SRAM_MODELS_SOURCES := \
	$(RTL)/models/fakeregfile_128x64.sv \
	$(RTL)/models/fakeram7_64x256.sv \
	$(TEST)/rast_sram_models_tb.sv

PRIM_FIFO_SOURCES := \
	$(RTL)/rast_pkg.sv \
	$(RTL)/models/fakeregfile_128x64.sv \
	$(RTL)/rast_sram_1r1w_128x64.sv \
	$(RTL)/rast_prim_fifo.sv \
	$(TEST)/rast_prim_fifo_tb.sv

RETURN_PATH_SOURCES := \
	$(RTL)/rast_pkg.sv \
	$(RTL)/rast_clock_gate.sv \
	$(RTL)/models/fakeregfile_128x64.sv \
	$(RTL)/rast_sram_1r1w_128x64.sv \
	$(RTL)/rast_stall.sv \
	$(RTL)/rast_sideband.sv \
	$(RTL)/rast_collector.sv \
	$(RTL)/rast_cov_fifo.sv \
	$(RTL)/rast_out_queue.sv \
	$(TEST)/rast_tile_stand_in.sv \
	$(TEST)/rast_return_path_tb.sv

.PHONY: all sram_models prim_fifo return_path clean

all: sram_models prim_fifo return_path

# ----------------------------------------------------------------------------
# Macro models
# ----------------------------------------------------------------------------

$(BUILD_DIR)/sram_models/Vrast_sram_models_tb: $(SRAM_MODELS_SOURCES)
	mkdir -p $(BUILD_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module rast_sram_models_tb -Mdir $(BUILD_DIR)/sram_models $^

sram_models: $(BUILD_DIR)/sram_models/Vrast_sram_models_tb
	$< +verilator+seed+$(SEED) +verilator+quiet | tee $(BUILD_DIR)/sram_models.log
	tail -n 1 $(BUILD_DIR)/sram_models.log | grep -qx PASS

# ----------------------------------------------------------------------------
# Primitive FIFO
# ----------------------------------------------------------------------------

$(BUILD_DIR)/prim_fifo/Vrast_prim_fifo_tb: $(PRIM_FIFO_SOURCES)
	mkdir -p $(BUILD_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module rast_prim_fifo_tb -Mdir $(BUILD_DIR)/prim_fifo $^

prim_fifo: $(BUILD_DIR)/prim_fifo/Vrast_prim_fifo_tb
	$< +verilator+seed+$(SEED) +verilator+quiet | tee $(BUILD_DIR)/prim_fifo.log
	tail -n 1 $(BUILD_DIR)/prim_fifo.log | grep -qx PASS

# ----------------------------------------------------------------------------
# Return path
# ----------------------------------------------------------------------------

$(BUILD_DIR)/return_path/Vrast_return_path_tb: $(RETURN_PATH_SOURCES)
	mkdir -p $(BUILD_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module rast_return_path_tb -Mdir $(BUILD_DIR)/return_path $^

return_path: $(BUILD_DIR)/return_path/Vrast_return_path_tb
	$< +verilator+seed+$(SEED) +verilator+quiet | tee $(BUILD_DIR)/return_path.log
	tail -n 1 $(BUILD_DIR)/return_path.log | grep -qx PASS

clean:
	rm -rf $(BUILD_DIR)
