# Developer testbench of sbuf_ctrl, at the unit's default read latency and at the one slm_core uses
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/sbuf

RTL := $(ROOT)/rtl/slm_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/sim/ecp5/DP16KD.v \
       $(ROOT)/rtl/common/ebr_sdp.sv $(ROOT)/rtl/common/cdc_fifo.sv \
       $(ROOT)/rtl/common/cdc_count.sv $(ROOT)/rtl/sbuf/sbuf_pkg.sv $(ROOT)/rtl/sbuf/sbuf_rx.sv \
       $(ROOT)/rtl/sbuf/sbuf_rows.sv $(ROOT)/rtl/sbuf/sbuf_check.sv $(ROOT)/rtl/sbuf/sbuf_ctrl.sv
TB  := sbuf_sram_stub.sv sbuf_tb.sv
LATENCIES := 5 9

.PHONY: run run-data lint clean

run: $(foreach latency,$(LATENCIES),$(BUILD)/tb_rl$(latency)/Vsbuf_tb)
	@for latency in $(LATENCIES); do \
	  (cd $(BUILD) && ./tb_rl$$latency/Vsbuf_tb | tee sbuf_tb_rl$$latency.log) || exit 1; \
	  grep -q '^PASS' $(BUILD)/sbuf_tb_rl$$latency.log || exit 1; \
	done

# Row signature check against the testbench's own reference, with SRAM faults
DATA_TB   := sbuf_fault_stub.sv tb_sbuf_data.sv
DATA_ARGS ?=

run-data: $(foreach latency,$(LATENCIES),$(BUILD)/data_rl$(latency)/Vtb_sbuf_data)
	@failed=0; \
	for latency in $(LATENCIES); do \
	  log=$(BUILD)/tb_sbuf_data_rl$$latency.log; \
	  (cd $(BUILD) && ./data_rl$$latency/Vtb_sbuf_data $(DATA_ARGS) > $$log 2>&1); status=$$?; \
	  cat $$log; \
	  [ $$status -eq 0 ] && grep -q '^PASS tb_sbuf_data' $$log || failed=1; \
	done; \
	exit $$failed

$(BUILD)/data_rl%/Vtb_sbuf_data: $(RTL) $(DATA_TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -j $(or $(VERILATOR_JOBS),4) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-MULTIDRIVEN -GREAD_LATENCY=$* \
	  --top-module tb_sbuf_data -Mdir $(BUILD)/data_rl$* $(RTL) $(DATA_TB) > $(BUILD)/data_build_rl$*.log 2>&1 \
	  || { tail -30 $(BUILD)/data_build_rl$*.log; exit 1; }

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module sbuf_ctrl $(filter-out $(ROOT)/rtl/common/%,$(RTL))

$(BUILD)/tb_rl%/Vsbuf_tb: $(RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-MULTIDRIVEN -GREAD_LATENCY=$* \
	  --top-module sbuf_tb -Mdir $(BUILD)/tb_rl$* $(RTL) $(TB) > $(BUILD)/tb_build_rl$*.log 2>&1 \
	  || { tail -30 $(BUILD)/tb_build_rl$*.log; exit 1; }

clean:
	rm -rf $(BUILD)/tb_rl* $(BUILD)/sbuf_tb_rl*.log $(BUILD)/tb_build_rl*.log
	rm -rf $(BUILD)/data_rl* $(BUILD)/tb_sbuf_data_rl*.log $(BUILD)/data_build_rl*.log
