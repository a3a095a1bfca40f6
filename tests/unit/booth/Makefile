# ============================================================================
# Makefile
# Booth multiplier unit test
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/booth_unit

SOURCES := $(ROOT)/rtl/rast_booth_mul.sv booth_mul_check.sv booth_mul_tb.sv

.PHONY: test clean

test: $(BUILD)/obj_dir/Vbooth_mul_tb
	$(BUILD)/obj_dir/Vbooth_mul_tb | tee $(BUILD)/booth_mul_tb.log
	grep -q '^PASS' $(BUILD)/booth_mul_tb.log

$(BUILD)/obj_dir/Vbooth_mul_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --top-module booth_mul_tb -Mdir $(BUILD)/obj_dir $(SOURCES)

clean:
	rm -rf $(BUILD)
