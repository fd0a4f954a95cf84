# Top-level testbench: short frames in CI, a full frame outside

ROOT        := $(abspath ../..)
BUILD       ?= $(ROOT)/build/system
MODEL_BUILD ?= $(ROOT)/build/model
CASES       := $(BUILD)/cases
RTL         := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))
SIM_MODELS  := $(wildcard $(ROOT)/sim/ecp5/*.v)
TB          := $(ROOT)/tb/models/link_pkg.sv $(ROOT)/tb/models/sram_model.sv \
               $(ROOT)/tb/system/raster_link.sv $(ROOT)/tb/system/driver_rx.sv $(ROOT)/tb/system/tb_system.sv
VERILATOR_JOBS ?= 8
VFLAGS      := --binary --timing -O2 -j $(VERILATOR_JOBS) -MAKEFLAGS --file=$(ROOT)/tests/system/initial_O0.mk --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
               -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-SYNCASYNCNET --top-module tb_system -I$(ROOT)/tb/system
TB_INCLUDES := $(ROOT)/tb/system/tb_resets.svh $(ROOT)/tb/system/tb_yaw.svh $(ROOT)/tb/system/tb_pipeline.svh $(ROOT)/tb/system/tb_checked.svh $(ROOT)/tb/system/tb_board.svh \
               $(ROOT)/tb/system/tb_data_check.svh $(ROOT)/tb/system/tb_traffic.svh

SHORT_CASES := zero short_rot edge_max saturate yaw_a yaw_b yaw_row yaw_max yaw_many words1 words64 uniform vlines short1 \
               narrow4 wide64 window100
# Both lists are in order of length, longest first, because the tests start
# in the order given. The permit sweep runs in three interleaved parts.
CI_TESTS    ?= two:zero,short_rot crc:zero,short_rot two:yaw_a,yaw_b pix_reset:yaw_a,yaw_b \
               yaw_limit:yaw_a,yaw_many rxstop:zero,short_rot early:zero,short_rot pix_reset:zero,short_rot \
               tx_reset:zero,short_rot sram_reset:zero,short_rot yaw_swap_late:yaw_a,yaw_b \
               rx_idle_reset:zero,short_rot rxa_reset:zero,short_rot yaw_swap:yaw_a,yaw_b \
               rxb_reset:zero,short_rot uncommitted:zero,short_rot smoke:short_rot smoke:edge_max \
               sram_release:zero,short_rot smoke:saturate smoke:yaw_row deadline:zero pix_release:zero,short_rot \
               tx_release:zero,short_rot window:window100:lead_in=late window:window100:lead_in=swap \
               back_to_back:wide64:tile_words=2,link=1 smoke:zero back_to_back:narrow4:tile_words=1,link=0 \
               permit_guard:short_rot smoke:yaw_max
CI_TESTS    := permit_sweep:zero:sweep_parts=3,sweep_part=0 permit_sweep:zero:sweep_parts=3,sweep_part=1 \
               permit_sweep:zero:sweep_parts=3,sweep_part=2 $(CI_TESTS)
# checked SPI words, stripe geometry, board faults and the stripe buffer data
# check, in a simulator of their own
CHECKED_TESTS ?= spi_marks:zero geometry_rows:short_rot,zero stripe_words:words1,words64 pll_pix_loss:zero \
               geometry_tiles:zero pix_table_reset:zero geometry_half:zero spi_check:zero flag_read:zero \
               data_long_short:zero,short1 data_one_word:zero,short_rot check_first:zero,short_rot \
               sram_flip:zero,short_rot sram_flip:zero,short_rot:target=last sram_flip:zero,short_rot:target=last,in_band \
               sram_flip:zero,short_rot:target=prefetch \
               sram_stuck:uniform,short_rot sram_stuck:vlines,short_rot:stuck_line=23 sram_addr:zero,short_rot \
               sram_lost:zero,short_rot sram_late:uniform,short_rot sram_late:vlines,short_rot held_writes:zero

.PHONY: ci full spi-smoke rates rate70 rate48 r7 r6 r7-short rates-planted planted-bars planted-cause \
        planted-in-time planted-codes long-short-long window-full

$(BUILD)/short/Vtb_system: $(RTL) $(SIM_MODELS) $(TB) $(TB_INCLUDES)
	mkdir -p $(BUILD)/short
	verilator $(VFLAGS) +define+FRAME_ROWS=16 -Mdir $(BUILD)/short -o Vtb_system \
	  $(SIM_MODELS) $(RTL) $(TB) > $(BUILD)/short/build.log 2>&1 || { tail -30 $(BUILD)/short/build.log; exit 1; }

$(BUILD)/short_checked/Vtb_system: $(RTL) $(SIM_MODELS) $(TB) $(TB_INCLUDES)
	mkdir -p $(BUILD)/short_checked
	verilator $(VFLAGS) +define+FRAME_ROWS=16 +define+CHECKED_TESTS -Mdir $(BUILD)/short_checked -o Vtb_system \
	  $(SIM_MODELS) $(RTL) $(TB) > $(BUILD)/short_checked/build.log 2>&1 || { tail -30 $(BUILD)/short_checked/build.log; exit 1; }

$(BUILD)/full_checked/Vtb_system: $(RTL) $(SIM_MODELS) $(TB) $(TB_INCLUDES)
	mkdir -p $(BUILD)/full_checked
	verilator $(VFLAGS) +define+FRAME_ROWS=256 +define+CHECKED_TESTS -Mdir $(BUILD)/full_checked -o Vtb_system \
	  $(SIM_MODELS) $(RTL) $(TB) > $(BUILD)/full_checked/build.log 2>&1 || { tail -30 $(BUILD)/full_checked/build.log; exit 1; }

$(BUILD)/full/Vtb_system: $(RTL) $(SIM_MODELS) $(TB) $(TB_INCLUDES)
	mkdir -p $(BUILD)/full
	verilator $(VFLAGS) +define+FRAME_ROWS=256 -Mdir $(BUILD)/full -o Vtb_system \
	  $(SIM_MODELS) $(RTL) $(TB) > $(BUILD)/full/build.log 2>&1 || { tail -30 $(BUILD)/full/build.log; exit 1; }

# the model is made once ahead of the cases, which may be made side by side
$(MODEL_BUILD)/slm_model: $(ROOT)/model/slm_model.cpp $(ROOT)/model/slm_model.h $(ROOT)/model/main.cpp
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD)

$(CASES)/%/codes.hex: $(ROOT)/tests/cases/%.cfg $(ROOT)/tools/gen_case.py $(MODEL_BUILD)/slm_model
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) CASES=$(CASES) $(CASES)/$*/stats.txt

# one pool of fifteen for both simulators, the checked list after the
# twelve longest tests of the other
ci: $(BUILD)/short/Vtb_system $(BUILD)/short_checked/Vtb_system $(foreach name,$(SHORT_CASES),$(CASES)/$(name)/codes.hex)
	JOBS=15 python3 $(ROOT)/tools/run_tests.py $(BUILD)/short/Vtb_system $(CASES) $(BUILD)/logs \
	  $(wordlist 1,12,$(CI_TESTS)) \
	  --sim=$(BUILD)/short_checked/Vtb_system --logs=$(BUILD)/logs_checked $(CHECKED_TESTS) \
	  --sim=$(BUILD)/short/Vtb_system --logs=$(BUILD)/logs $(wordlist 13,$(words $(CI_TESTS)),$(CI_TESTS))

full: $(BUILD)/full/Vtb_system $(CASES)/full/codes.hex
	python3 $(ROOT)/tools/run_tests.py $(BUILD)/full/Vtb_system $(CASES) $(BUILD)/logs_full smoke:full

# The 359-row window on full frames, with the lead-in right after the swap
# and a period after it
window-full: $(BUILD)/full/Vtb_system $(CASES)/window_full/codes.hex
	JOBS=2 python3 $(ROOT)/tools/run_tests.py $(BUILD)/full/Vtb_system $(CASES) $(BUILD)/logs_window \
	  window:window_full:lead_in=swap window:window_full:lead_in=late

# A short-frame smoke test with every table over SCK, outside CI because a
# bank's tables take 6.4 ms of simulated time (about ten minutes)
spi-smoke: $(BUILD)/short/Vtb_system $(CASES)/zero/codes.hex
	python3 $(ROOT)/tools/run_tests.py $(BUILD)/short/Vtb_system $(CASES) $(BUILD)/logs_spi smoke:zero:spi_tables

# Full-rate runs outside CI, side by side with make -j4 rates. Each writes
# its own log, prints its figures and passes only on a PASS line. r6 ran past
# a one-hour limit beside the rest of make -j8 full and passed in 35 minutes
# when run again, so every run has three hours; a time-out still fails.
RATE_SIM   := $(BUILD)/full/Vtb_system
RATE_LOGS  := $(BUILD)/logs_rates
COMMA      := ,
LATE_SHORT := $(CASES)/line_a,$(CASES)/line_b,$(CASES)/rate_next

define rate_run
	mkdir -p $(RATE_LOGS)
	timeout $(5) $(RATE_SIM) +case=$(2) +test=$(3) $(4) > $(RATE_LOGS)/$(1).log 2>&1; \
	  status=$$?; grep -E "^rates:|^PASS|^FAIL|ERROR|^link|^flag log" $(RATE_LOGS)/$(1).log | head -60; \
	  [ $$status -eq 0 ] && grep -q "^PASS $(3)" $(RATE_LOGS)/$(1).log
endef

rates: rate70 rate48 r7 r6

rate70: $(RATE_SIM) $(CASES)/rate70_a/codes.hex $(CASES)/rate70_b/codes.hex
	$(call rate_run,rate70,$(CASES)/rate70_a$(COMMA)$(CASES)/rate70_b,rate,+rate=3.17,10800)

rate48: $(RATE_SIM) $(CASES)/rate48_a/codes.hex $(CASES)/rate48_b/codes.hex
	$(call rate_run,rate48,$(CASES)/rate48_a$(COMMA)$(CASES)/rate48_b,rate,+rate=3.15,10800)

r7: $(RATE_SIM) $(CASES)/rate70_a/codes.hex $(CASES)/rate70_b/codes.hex $(CASES)/rate_next/codes.hex
	$(call rate_run,r7,$(CASES)/rate70_a$(COMMA)$(CASES)/rate70_b$(COMMA)$(CASES)/rate_next,late_swap,+rate=3.15,10800)

r6: $(RATE_SIM) $(CASES)/line_a/codes.hex $(CASES)/line_b/codes.hex
	$(call rate_run,r6,$(CASES)/line_a$(COMMA)$(CASES)/line_b,rate,+rate=0,10800)

# one half holding a long, a short and a long stripe in turn, at 256 rows a
# frame, in a full-length build of the checked tests
long-short-long: $(BUILD)/full_checked/Vtb_system $(CASES)/long_full/codes.hex $(CASES)/short_full/codes.hex
	mkdir -p $(RATE_LOGS)
	timeout 10800 $(BUILD)/full_checked/Vtb_system +case=$(CASES)/long_full,$(CASES)/short_full +test=data_long_short \
	  > $(RATE_LOGS)/long_short_long.log 2>&1; \
	  status=$$?; grep -E "^PASS|^FAIL|ERROR|^flag log|SRAM_CHECK" $(RATE_LOGS)/long_short_long.log | head -40; \
	  [ $$status -eq 0 ] && grep -q "^PASS data_long_short" $(RATE_LOGS)/long_short_long.log

# r7 on 10-frame stripes at 2.0 Gb/s, against which the planted runs below
# are set
r7-short: $(RATE_SIM) $(CASES)/line_a/codes.hex $(CASES)/line_b/codes.hex $(CASES)/rate_next/codes.hex
	$(call rate_run,r7_short,$(LATE_SHORT),late_swap,+rate=2.0,10800)

# Planted errors. Each run must fail, and on the check it aims at: every bar
# tightened (eight MISS lines), the flag cause of the design review's reading,
# the late stripe sent in time, and a wrong expected code of the last case.
define planted_run
	mkdir -p $(RATE_LOGS)
	timeout 10800 $(RATE_SIM) +case=$(2) +test=$(3) $(4) > $(RATE_LOGS)/planted_$(1).log 2>&1; \
	  grep -E "MISS|ERROR" $(RATE_LOGS)/planted_$(1).log | head -12; \
	  if grep -q "^PASS" $(RATE_LOGS)/planted_$(1).log; then echo "planted $(1): not caught"; exit 1; fi; \
	  [ $$(grep -c -E "$(5)" $(RATE_LOGS)/planted_$(1).log) -ge $(6) ] || { echo "planted $(1): failed elsewhere"; exit 1; }
endef

rates-planted: planted-bars planted-cause planted-in-time planted-codes

planted-bars: $(RATE_SIM) $(CASES)/line_a/codes.hex $(CASES)/line_b/codes.hex
	$(call planted_run,bars,$(CASES)/line_a$(COMMA)$(CASES)/line_b,rate,+rate=0 +break=bars,MISS$$,8)

planted-cause: $(RATE_SIM) $(CASES)/line_a/codes.hex $(CASES)/line_b/codes.hex $(CASES)/rate_next/codes.hex
	$(call planted_run,cause,$(LATE_SHORT),late_swap,+rate=2.0 +break=late,ERROR: flag log entry 0,1)

planted-in-time: $(RATE_SIM) $(CASES)/line_a/codes.hex $(CASES)/line_b/codes.hex $(CASES)/rate_next/codes.hex
	$(call planted_run,in_time,$(LATE_SHORT),late_swap,+rate=0,flashed image 31/0$(COMMA) expected dark,1)

planted-codes: $(RATE_SIM) $(CASES)/line_a/codes.hex $(CASES)/line_b/codes.hex $(CASES)/rate_next/codes.hex
	$(call planted_run,codes,$(LATE_SHORT),late_swap,+rate=2.0 +break=last_codes,ERROR: stripe 40 frame 0 row,1)
