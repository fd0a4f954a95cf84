# Lane array testbench against the reference model

ROOT        := $(abspath ../../..)
BUILD       ?= $(ROOT)/build/lane/tb
MODEL_BUILD ?= $(ROOT)/build/model
MODEL_LIB   := $(MODEL_BUILD)/libslm_model.a
SEEDS       ?= 1 2 3

RTL := $(ROOT)/rtl/slm_pkg.sv \
       $(wildcard $(ROOT)/rtl/lane/halftone_*.sv) \
       $(ROOT)/rtl/lane/dose_halftone.sv \
       $(ROOT)/rtl/lane/coord_gen.sv \
       $(ROOT)/rtl/lane/interp.sv \
       $(ROOT)/rtl/lane/lane.sv \
       $(ROOT)/rtl/lane/lane_array.sv \
       lane_array_tb.sv

VERILATOR := verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
             --top-module lane_array_tb -LDFLAGS "$(MODEL_LIB)"

SIM      := $(BUILD)/short/Vlane_array_tb
SIM_FULL := $(BUILD)/full/Vlane_array_tb

# short frames of 16 rows, several stripes with stalls, an abort and the edge cases
run: $(SIM) mark
	@for seed in $(SEEDS); do $(SIM) --seed $$seed || exit 1; done

# two frames of 256 rows, outside CI
full: $(SIM_FULL)
	$(SIM_FULL) --seed 1

$(SIM): $(RTL) lane_tb.cpp $(MODEL_LIB)
	mkdir -p $(BUILD)/short
	$(VERILATOR) -Mdir $(BUILD)/short -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model" $(RTL) lane_tb.cpp

$(SIM_FULL): $(RTL) lane_tb.cpp $(MODEL_LIB)
	mkdir -p $(BUILD)/full
	$(VERILATOR) -Mdir $(BUILD)/full -GFRAME_ROWS=256 \
	  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model -DFRAME_ROWS=256" $(RTL) lane_tb.cpp

# which frames a failed row marks, a SystemVerilog testbench without the model
MARK_SIM := $(BUILD)/mark/lane_mark_tb

mark: $(MARK_SIM)
	$(MARK_SIM) | tee $(BUILD)/mark/run.log
	grep -q '^PASS' $(BUILD)/mark/run.log

$(MARK_SIM): $(filter-out lane_array_tb.sv,$(RTL)) lane_mark_tb.sv
	mkdir -p $(BUILD)/mark
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module lane_mark_tb \
	  -Mdir $(BUILD)/mark -o lane_mark_tb $(filter-out lane_array_tb.sv,$(RTL)) lane_mark_tb.sv

# The model library comes from the model's own makefile and is never skipped
$(MODEL_LIB):
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD)

clean:
	rm -rf $(BUILD)

.PHONY: run full clean
