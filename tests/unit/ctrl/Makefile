# Developer testbenches of slm_ctrl and of the slm_core reset tree
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/ctrl

RTL := $(ROOT)/rtl/slm_pkg.sv $(ROOT)/rtl/sbuf/sbuf_pkg.sv $(ROOT)/rtl/ctrl/ctrl_pkg.sv \
       $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/cdc_handshake.sv \
       $(filter-out %/ctrl_pkg.sv,$(wildcard $(ROOT)/rtl/ctrl/*.sv))

MEET_RTL := $(RTL) $(ROOT)/sim/ecp5/DP16KD.v $(ROOT)/rtl/common/crc32_pkg.sv $(ROOT)/rtl/common/ebr_sdp.sv $(ROOT)/rtl/common/cdc_fifo.sv \
            $(ROOT)/rtl/out/out_enc8b10b.sv $(ROOT)/rtl/out/out_gearbox.sv $(ROOT)/rtl/out/out_link.sv \
            $(ROOT)/rtl/out/frame_asm.sv

YAW_RTL := $(ROOT)/rtl/slm_pkg.sv $(ROOT)/rtl/sbuf/sbuf_pkg.sv $(ROOT)/rtl/ctrl/ctrl_pkg.sv $(ROOT)/rtl/ctrl/yaw_calc.sv

CORE_RTL := $(ROOT)/sim/ecp5/DP16KD.v $(addprefix $(ROOT)/,$(filter-out rtl/slm_top.sv,$(shell cat $(ROOT)/rtl/files.f)))

VERILATOR := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I$(CURDIR)

.PHONY: run run-ctrl run-meet run-checks run-core run-yaw clean

run: run-ctrl run-meet run-checks run-core run-yaw run-data

run-ctrl: $(BUILD)/tb_slm_ctrl/Vtb_slm_ctrl
	cd $(BUILD) && ./tb_slm_ctrl/Vtb_slm_ctrl | tee tb_slm_ctrl.log
	@grep -q '^PASS' $(BUILD)/tb_slm_ctrl.log

run-meet: $(BUILD)/tb_ctrl_meet/Vtb_ctrl_meet
	cd $(BUILD) && ./tb_ctrl_meet/Vtb_ctrl_meet | tee tb_ctrl_meet.log
	@grep -q '^PASS' $(BUILD)/tb_ctrl_meet.log

run-checks: $(BUILD)/tb_ctrl_checks/Vtb_ctrl_checks
	cd $(BUILD) && ./tb_ctrl_checks/Vtb_ctrl_checks | tee tb_ctrl_checks.log
	@grep -q '^PASS' $(BUILD)/tb_ctrl_checks.log

run-core: $(BUILD)/tb_core_reset/Vtb_core_reset
	cd $(BUILD) && ./tb_core_reset/Vtb_core_reset | tee tb_core_reset.log
	@grep -q '^PASS' $(BUILD)/tb_core_reset.log

run-yaw: $(BUILD)/tb_yaw_calc/Vtb_yaw_calc
	cd $(BUILD) && ./tb_yaw_calc/Vtb_yaw_calc | tee tb_yaw_calc.log
	@grep -q '^PASS' $(BUILD)/tb_yaw_calc.log

.PHONY: run-data

run-data: $(BUILD)/tb_ctrl_data/Vtb_ctrl_data
	cd $(BUILD) && ./tb_ctrl_data/Vtb_ctrl_data | tee tb_ctrl_data.log
	@grep -q '^PASS' $(BUILD)/tb_ctrl_data.log

$(BUILD)/tb_slm_ctrl/Vtb_slm_ctrl: $(RTL) tb_slm_ctrl.sv spi_master.svh
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_slm_ctrl -Mdir $(BUILD)/tb_slm_ctrl $(RTL) tb_slm_ctrl.sv > $(BUILD)/tb_build.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_build.log; exit 1; }

$(BUILD)/tb_ctrl_meet/Vtb_ctrl_meet: $(MEET_RTL) tb_ctrl_meet.sv spi_master.svh ctrl_harness.svh
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_ctrl_meet -Mdir $(BUILD)/tb_ctrl_meet $(MEET_RTL) tb_ctrl_meet.sv > $(BUILD)/tb_meet_build.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_meet_build.log; exit 1; }

$(BUILD)/tb_ctrl_checks/Vtb_ctrl_checks: $(RTL) tb_ctrl_checks.sv spi_master.svh ctrl_harness.svh
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_ctrl_checks -Mdir $(BUILD)/tb_ctrl_checks $(RTL) tb_ctrl_checks.sv > $(BUILD)/tb_checks_build.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_checks_build.log; exit 1; }

$(BUILD)/tb_ctrl_data/Vtb_ctrl_data: $(RTL) tb_ctrl_data.sv spi_master.svh ctrl_harness.svh
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_ctrl_data -Mdir $(BUILD)/tb_ctrl_data $(RTL) tb_ctrl_data.sv > $(BUILD)/tb_data_build.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_data_build.log; exit 1; }

$(BUILD)/tb_core_reset/Vtb_core_reset: $(CORE_RTL) tb_core_reset.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_core_reset -Mdir $(BUILD)/tb_core_reset $(CORE_RTL) tb_core_reset.sv > $(BUILD)/tb_core_build.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_core_build.log; exit 1; }

$(BUILD)/tb_yaw_calc/Vtb_yaw_calc: $(YAW_RTL) tb_yaw_calc.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_yaw_calc -Mdir $(BUILD)/tb_yaw_calc $(YAW_RTL) tb_yaw_calc.sv > $(BUILD)/tb_yaw_build.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_yaw_build.log; exit 1; }

clean:
	rm -rf $(BUILD)/tb_slm_ctrl $(BUILD)/tb_slm_ctrl.log $(BUILD)/tb_ctrl_meet $(BUILD)/tb_ctrl_meet.log \
	  $(BUILD)/tb_ctrl_checks $(BUILD)/tb_ctrl_checks.log \
	  $(BUILD)/tb_core_reset $(BUILD)/tb_core_reset.log $(BUILD)/tb_yaw_calc $(BUILD)/tb_yaw_calc.log
