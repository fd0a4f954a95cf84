# Build, test and implementation flow of the pattern generator

BUILD      ?= build
TRELLIS_DB ?= $(firstword $(wildcard /usr/local/share/trellis/database /usr/share/trellis/database))
IODB       := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
# the committed seed, whose bitstream is handed over
SEED       ?= 1
SEEDS      ?= 1 2 3 4
# The static placer leaves a fifth less wire than the heap placer, and router1
# then finishes in well under an hour where it took two to over three hours
# after the heap placer; router2 does not converge on this design (runs/pnr_full.md)
PNR_FLAGS  ?= --85k --package CABGA554 --speed 7 --placer static --router router1
# a seed that has not finished after this many seconds is stopped and fails
PNR_TIMEOUT ?= 10800
# engineering runs may add --timing-allow-fail to see every clock's figure; a release run must not
PNR_EXTRA  ?=

RTL_FILES  := $(shell cat rtl/files.f)
SIM_MODELS := $(wildcard sim/ecp5/*.v)

.PHONY: all test lint pins model model-lib model-test unit unit-halftone unit-lane unit-rx \
        unit-sbuf unit-sbuf-geometry unit-tx unit-ctrl unit-yaw cases tb synth pack pnr full full-frame full-spi full-window full-rates pnr-bitstream mutants four-state hold-test reset-check \
        coverage gate gate-full gate-planted bitstream io-budget-test signature-test budget budget-test clean

all: test

# CI set
# The top-level tests take longest, so they start first under make -j4
test: tb synth four-state mutants lint pins model-test unit pack reset-check hold-test io-budget-test budget-test signature-test
	@echo "test: all CI stages finished"

lint:
	verilator --lint-only -Wall -Wno-fatal --timing -Wno-DECLFILENAME -Wno-MULTIDRIVEN \
	  -Wno-ZERODLY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module slm_top $(SIM_MODELS) $(RTL_FILES) 2>&1 | tee $(BUILD)/lint.log
	@! grep -q '%Error' $(BUILD)/lint.log

pins:
	python3 tools/check_pins.py $(IODB) constraints/slm_top.lpf rtl/slm_top.sv

model-lib:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-test: model-lib
	$(MAKE) -C tests/model run BUILD=$(abspath $(BUILD))/model_tests MODEL_BUILD=$(abspath $(BUILD))/model

# unit testbenches
unit: unit-halftone unit-lane unit-rx unit-sbuf unit-sbuf-geometry unit-tx unit-ctrl

unit-halftone: model-lib
	$(MAKE) -C tests/unit/dose_halftone run BUILD=$(abspath $(BUILD))/unit/dose_halftone MODEL_BUILD=$(abspath $(BUILD))/model

unit-lane: model-lib
	$(MAKE) -C tests/unit/lane run BUILD=$(abspath $(BUILD))/unit/lane MODEL_BUILD=$(abspath $(BUILD))/model

unit-rx:
	SEEDS="1 2" bash tests/unit/rx/run.sh $(abspath $(BUILD))/unit/rx

unit-sbuf:
	$(MAKE) -C tests/unit/sbuf run BUILD=$(abspath $(BUILD))/unit/sbuf
	$(MAKE) -C tests/unit/sbuf run-data BUILD=$(abspath $(BUILD))/unit/sbuf

unit-sbuf-geometry:
	$(MAKE) -C tests/unit/sbuf_geometry run BUILD=$(abspath $(BUILD))/unit/sbuf_geometry

unit-tx:
	bash tests/unit/tx/run.sh $(abspath $(BUILD))/unit/tx

unit-ctrl:
	$(MAKE) -C tests/unit/ctrl run BUILD=$(abspath $(BUILD))/unit/ctrl

unit-yaw:
	$(MAKE) -C tests/unit/ctrl run-yaw BUILD=$(abspath $(BUILD))/unit/ctrl

# With a model of its own, tb waits for no other target, since make -j4
# starts a target whose prerequisite is still being made only after the
# rest of the list
tb:
	$(MAKE) -j3 -C tests/system ci BUILD=$(abspath $(BUILD))/system MODEL_BUILD=$(abspath $(BUILD))/system/model

# whole top level in Icarus, no unknown output after reset
four-state:
	sh tests/top/four_state/run.sh $(abspath $(BUILD))/four_state
	sh tests/top/four_state/planted.sh $(abspath $(BUILD))/four_state_planted

# the I/O budget on small hand-made routed cases
io-budget-test:
	sh tests/tools/io_budget_test.sh

# the row signature's tables and detection figures against a reference of their own
signature-test:
	sh tests/tools/signature_tables_test.sh $(abspath $(BUILD))/signature_test

# the hold, SRAM transfer, crossing and reset crossing checks on small hand-made designs
hold-test:
	sh tests/tools/hold_check_test.sh
	sh tests/tools/crossing_check_test.sh
	sh tests/tools/reset_check_test.sh $(abspath $(BUILD))/reset_check_test

# no asynchronously asserted reset reaches, through logic, a flop that a reset
# with the same sources does not clear
reset-check: $(BUILD)/synth/slm_top.json
	python3 tools/reset_check.py $< --output $(BUILD)/synth/reset_check.txt > /dev/null; \
	  status=$$?; grep -E "^reset_check|^Result|violation" $(BUILD)/synth/reset_check.txt | tail -5; exit $$status

# line coverage of the RTL by the CI test list, outside CI, about twenty minutes
coverage: model-lib
	bash tests/system/coverage.sh $(abspath $(BUILD))/coverage

# smoke tests on the synthesized short-frame netlist, outside CI, about forty minutes
gate:
	BUILD=$(abspath $(BUILD))/gate bash tests/system/gate.sh

# smoke test on the full-frame netlist that nextpnr reads, outside CI, about fifty minutes
gate-full: synth
	BUILD=$(abspath $(BUILD))/gate_full JSON=$(abspath $(BUILD))/synth/slm_top.json TESTS=smoke:full \
	  bash tests/system/gate.sh

# the same with an inverted LUT in lane 2's halftoner, which must fail
gate-planted: synth
	BUILD=$(abspath $(BUILD))/gate_planted JSON=$(abspath $(BUILD))/synth/slm_top.json TESTS=smoke:full PLANT=1 \
	  bash tests/system/gate.sh

# whole design
# the LUT4 delays in front of RAM inputs with long hold times (tools/hold_buffers.py)
# go into the netlist that nextpnr and the gate-level runs read
$(BUILD)/synth/slm_top.json: $(RTL_FILES) syn/synth.ys tools/hold_buffers.py
	mkdir -p $(BUILD)/synth
	yosys -l $(BUILD)/synth/synth.log \
	  -p "script syn/synth.ys; write_json $(BUILD)/synth/slm_top_yosys.json; tee -o $(BUILD)/synth/stat.txt stat" > /dev/null
	python3 tools/hold_buffers.py $(BUILD)/synth/slm_top_yosys.json $(BUILD)/synth/slm_top.json

synth: $(BUILD)/synth/slm_top.json
	python3 tools/synth_report.py $(BUILD)/synth/synth.log

pack: $(BUILD)/synth/slm_top.json
	nextpnr-ecp5 $(PNR_FLAGS) --json $< --lpf constraints/slm_top.lpf --pack-only \
	  -l $(BUILD)/synth/pack.log > /dev/null 2>&1 || { tail -20 $(BUILD)/synth/pack.log; exit 1; }
	@grep -E "Device utilisation|TRELLIS_SLICE|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO" $(BUILD)/synth/pack.log | head -12

pnr: $(BUILD)/synth/slm_top.json
	mkdir -p $(BUILD)/pnr
	for seed in $(SEEDS); do \
	  timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_FLAGS) $(PNR_EXTRA) --json $< --lpf constraints/slm_top.lpf --pre-place syn/floorplan.py \
	    --seed $$seed --report $(BUILD)/pnr/report_$$seed.json --write $(BUILD)/pnr/routed_$$seed.json \
	    --sdf $(BUILD)/pnr/routed_$$seed.sdf --textcfg $(BUILD)/pnr/routed_$$seed.config \
	    -l $(BUILD)/pnr/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	for seed in $(SEEDS); do \
	  python3 tools/placement_png.py $(BUILD)/pnr/routed_$$seed.json $(BUILD)/pnr/placement_$$seed.png || true; \
	done
	python3 tools/pnr_report.py $(BUILD)/pnr $(SEEDS) > $(BUILD)/pnr/summary.md; \
	  status=$$?; \
	  for seed in $(SEEDS); do \
	    python3 tools/hold_check.py $(BUILD)/pnr/routed_$$seed.sdf > $(BUILD)/pnr/hold_$$seed.txt 2>&1 || status=1; \
	    { echo "## Hold, seed $$seed"; echo; grep -E '^(Clock skew allowance|Result|hold_check:)' $(BUILD)/pnr/hold_$$seed.txt; echo; } >> $(BUILD)/pnr/summary.md; \
	  done; cat $(BUILD)/pnr/summary.md; \
	  echo "## I/O budgets"; \
	  TRELLIS_DB=$(TRELLIS_DB) python3 tools/io_budget.py $(BUILD)/pnr $(SEEDS) --rst $(BUILD)/pnr/io_budget.rst || status=1; \
	  exit $$status

# one bitstream from every seed whose routed result passed every check of pnr
bitstream:
	python3 tools/pnr_report.py $(BUILD)/pnr $(SEEDS) > /dev/null 2>&1 || true
	for seed in $(SEEDS); do \
	  if python3 tools/pnr_report.py $(BUILD)/pnr $$seed > /dev/null 2>&1 && \
	     python3 tools/hold_check.py $(BUILD)/pnr/routed_$$seed.sdf > /dev/null 2>&1; then \
	    ecppack --compress $(BUILD)/pnr/routed_$$seed.config $(BUILD)/pnr/slm_top_$$seed.bit || exit 1; \
	    echo "bitstream: seed $$seed packed"; \
	  else \
	    echo "bitstream: seed $$seed misses timing, not packed"; \
	  fi; \
	done

# every release check outside CI; `make -j8 -k full` runs the parts side by side
full: full-frame full-spi full-window full-rates gate-full gate-planted pnr-bitstream reset-check budget four-state coverage takeouts
	@echo "full: every full-size step finished"

full-frame: model-lib
	$(MAKE) -C tests/system full BUILD=$(abspath $(BUILD))/system MODEL_BUILD=$(abspath $(BUILD))/model

full-window: model-lib
	$(MAKE) -C tests/system window-full BUILD=$(abspath $(BUILD))/system_window MODEL_BUILD=$(abspath $(BUILD))/model

full-spi: model-lib
	$(MAKE) -C tests/system spi-smoke BUILD=$(abspath $(BUILD))/system_spi MODEL_BUILD=$(abspath $(BUILD))/model

full-rates: model-lib
	$(MAKE) -C tests/system -j4 rates r7-short rates-planted long-short-long BUILD=$(abspath $(BUILD))/system_rates MODEL_BUILD=$(abspath $(BUILD))/model

# the bitstreams are packed even when a seed misses, and the step then fails
pnr-bitstream: $(BUILD)/synth/slm_top.json
	$(MAKE) pnr SEEDS="$(SEEDS)"; status=$$?; $(MAKE) bitstream SEEDS="$(SEEDS)" || status=1; exit $$status

# Murphi checks of the stripe buffer protocol, outside CI (Debian package rumur)
model:
	bash formal/check.sh $(abspath $(BUILD))/formal
	bash formal/check.sh $(abspath $(BUILD))/formal planted

# resources of the stage-yaw change, release 1.1 against release 1.0, out of context, outside CI
budget:
	sh tools/ooc_budget.sh $(BUILD)/budget

budget-test:
	sh tests/tools/ooc_resources_test.sh

mutants:
	python3 tools/mutants.py run --build $(BUILD)/mutants

# every checked-word and geometry check taken out of a copy under its top-level test, outside CI
.PHONY: takeouts
takeouts:
	python3 tools/takeout_top.py --build $(BUILD)/takeouts

clean:
	rm -rf $(BUILD)/*
