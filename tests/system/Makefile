# Top-level testbench: short frames in CI, a full frame outside

ROOT        := $(abspath ../..)
BUILD       ?= $(ROOT)/build/system
MODEL_BUILD ?= $(ROOT)/build/model
CASES       := $(BUILD)/cases
RTL         := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))
SIM_MODELS  := $(wildcard $(ROOT)/sim/ecp5/*.v)
TB          := $(ROOT)/tb/models/link_pkg.sv $(ROOT)/tb/models/sram_model.sv \
               $(ROOT)/tb/system/raster_link.sv $(ROOT)/tb/system/driver_rx.sv $(ROOT)/tb/system/tb_system.sv
VFLAGS      := --binary --timing -O2 -j 8 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
               -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-SYNCASYNCNET --top-module tb_system

SHORT_CASES := zero short_rot edge_max saturate
CI_TESTS    ?= smoke:zero smoke:short_rot smoke:edge_max smoke:saturate two:zero,short_rot \
               crc:zero,short_rot early:zero,short_rot rxstop:zero,short_rot deadline:zero \
               pix_reset:zero,short_rot tx_reset:zero,short_rot sram_reset:zero,short_rot \
               rxa_reset:zero,short_rot rxb_reset:zero,short_rot uncommitted:zero,short_rot \
               permit_guard:short_rot

.PHONY: ci full

$(BUILD)/short/Vtb_system: $(RTL) $(SIM_MODELS) $(TB)
	mkdir -p $(BUILD)/short
	verilator $(VFLAGS) +define+FRAME_ROWS=16 -Mdir $(BUILD)/short -o Vtb_system \
	  $(SIM_MODELS) $(RTL) $(TB) > $(BUILD)/short/build.log 2>&1 || { tail -30 $(BUILD)/short/build.log; exit 1; }

$(BUILD)/full/Vtb_system: $(RTL) $(SIM_MODELS) $(TB)
	mkdir -p $(BUILD)/full
	verilator $(VFLAGS) +define+FRAME_ROWS=256 -Mdir $(BUILD)/full -o Vtb_system \
	  $(SIM_MODELS) $(RTL) $(TB) > $(BUILD)/full/build.log 2>&1 || { tail -30 $(BUILD)/full/build.log; exit 1; }

$(CASES)/%/codes.hex: $(ROOT)/tests/cases/%.cfg $(ROOT)/tools/gen_case.py
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) CASES=$(CASES) $(CASES)/$*/stats.txt

ci: $(BUILD)/short/Vtb_system $(foreach name,$(SHORT_CASES),$(CASES)/$(name)/codes.hex)
	python3 $(ROOT)/tools/run_tests.py $(BUILD)/short/Vtb_system $(CASES) $(BUILD)/logs $(CI_TESTS)

full: $(BUILD)/full/Vtb_system $(CASES)/full/codes.hex
	python3 $(ROOT)/tools/run_tests.py $(BUILD)/full/Vtb_system $(CASES) $(BUILD)/logs_full smoke:full
