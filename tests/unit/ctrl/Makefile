# Developer testbench of slm_ctrl
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/ctrl

RTL := $(ROOT)/rtl/slm_pkg.sv $(ROOT)/rtl/sbuf/sbuf_pkg.sv $(ROOT)/rtl/ctrl/ctrl_pkg.sv \
       $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/cdc_handshake.sv \
       $(filter-out %/ctrl_pkg.sv,$(wildcard $(ROOT)/rtl/ctrl/*.sv))

.PHONY: run clean

run: $(BUILD)/tb_slm_ctrl/Vtb_slm_ctrl
	cd $(BUILD) && ./tb_slm_ctrl/Vtb_slm_ctrl | tee tb_slm_ctrl.log
	@grep -q '^PASS' $(BUILD)/tb_slm_ctrl.log

$(BUILD)/tb_slm_ctrl/Vtb_slm_ctrl: $(RTL) tb_slm_ctrl.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_slm_ctrl -Mdir $(BUILD)/tb_slm_ctrl $(RTL) tb_slm_ctrl.sv > $(BUILD)/tb_build.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_build.log; exit 1; }

clean:
	rm -rf $(BUILD)/tb_slm_ctrl $(BUILD)/tb_slm_ctrl.log
