# Developer tests of dose_halftone

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/dose_halftone/tb
LANES ?= 0 5 7
SEEDS ?= 1 2 3
RTL   := $(ROOT)/rtl/slm_pkg.sv $(ROOT)/rtl/lane/halftone_levels.sv \
         $(ROOT)/rtl/lane/halftone_pick.sv $(ROOT)/rtl/lane/dose_halftone.sv

.PHONY: run model-check four-state clean

# Builds the testbench against the reference model library as well
# (make -C model first); the two references must agree.
MODEL_BUILD ?= $(ROOT)/build/model

$(BUILD)/lane%/Vdose_halftone: tb_dose_halftone.cpp $(RTL)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -O2 -Wno-fatal -Wno-WIDTHEXPAND --top-module dose_halftone \
	  -GLANE=$* -CFLAGS "-O2 -DLANE=$*" -Mdir $(BUILD)/lane$* $(RTL) $(abspath tb_dose_halftone.cpp) \
	  > $(BUILD)/verilate_$*.log 2>&1 || { tail -30 $(BUILD)/verilate_$*.log; exit 1; }

run: $(foreach lane,$(LANES),$(BUILD)/lane$(lane)/Vdose_halftone)
	@for lane in $(LANES); do for seed in $(SEEDS); do \
	  $(BUILD)/lane$$lane/Vdose_halftone $$seed || exit 1; \
	done; done

$(BUILD)/model/Vdose_halftone: tb_dose_halftone.cpp $(RTL) $(MODEL_BUILD)/libslm_model.a
	mkdir -p $(BUILD)
	verilator --cc --exe --build -O2 -Wno-fatal -Wno-WIDTHEXPAND --top-module dose_halftone \
	  -GLANE=3 -CFLAGS "-O2 -DLANE=3 -DWITH_MODEL -I$(ROOT)/model" -LDFLAGS "$(MODEL_BUILD)/libslm_model.a" \
	  -Mdir $(BUILD)/model $(RTL) $(abspath tb_dose_halftone.cpp) \
	  > $(BUILD)/verilate_model.log 2>&1 || { tail -30 $(BUILD)/verilate_model.log; exit 1; }

model-check: $(BUILD)/model/Vdose_halftone
	$(BUILD)/model/Vdose_halftone 4

four-state: tb_four_state.sv $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/four_state.vvp -s tb_four_state $(RTL) $(abspath tb_four_state.sv) \
	  2> $(BUILD)/four_state.log || { cat $(BUILD)/four_state.log; exit 1; }
	vvp -n $(BUILD)/four_state.vvp | grep -q '^PASS'

clean:
	rm -rf $(BUILD)
