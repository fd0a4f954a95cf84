# Stripe geometry checks of sbuf_ctrl: tile bounds, row end and the address sum
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/sbuf_geometry

RTL := $(ROOT)/rtl/slm_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/sim/ecp5/DP16KD.v \
       $(ROOT)/rtl/common/ebr_sdp.sv $(ROOT)/rtl/common/cdc_fifo.sv \
       $(ROOT)/rtl/common/cdc_count.sv $(ROOT)/rtl/sbuf/sbuf_pkg.sv $(ROOT)/rtl/sbuf/sbuf_rx.sv \
       $(ROOT)/rtl/sbuf/sbuf_rows.sv $(ROOT)/rtl/sbuf/sbuf_check.sv $(ROOT)/rtl/sbuf/sbuf_ctrl.sv
TB  := $(ROOT)/tests/unit/sbuf/sbuf_sram_stub.sv tb_sbuf_geometry.sv

.PHONY: run clean

run: $(BUILD)/Vtb_sbuf_geometry
	cd $(BUILD) && ./Vtb_sbuf_geometry | tee tb_sbuf_geometry.log
	@grep -q '^PASS' $(BUILD)/tb_sbuf_geometry.log

$(BUILD)/Vtb_sbuf_geometry: $(RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-MULTIDRIVEN \
	  --top-module tb_sbuf_geometry -Mdir $(BUILD) $(RTL) $(TB) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
