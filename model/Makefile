# Reference model library, command-line front end and generated cases

BUILD ?= ../build/model
CASES ?= ../build/cases
CXX ?= g++
CXXFLAGS := -O2 -std=c++17 -Wall -Wextra
PYTHON ?= python3

all: $(BUILD)/libslm_model.a $(BUILD)/slm_model

$(BUILD)/slm_model.o: slm_model.cpp slm_model.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/main.o: main.cpp slm_model.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libslm_model.a: $(BUILD)/slm_model.o
	rm -f $@
	ar rcs $@ $^

$(BUILD)/slm_model: $(BUILD)/main.o $(BUILD)/libslm_model.a
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD):
	mkdir -p $@

# Every tests/cases/NAME.cfg becomes $(CASES)/NAME with codes.hex and stats.txt
CASE_NAMES := $(basename $(notdir $(wildcard ../tests/cases/*.cfg)))

cases: $(foreach name,$(CASE_NAMES),$(CASES)/$(name)/stats.txt)

$(CASES)/%/stats.txt: ../tests/cases/%.cfg ../tools/gen_case.py $(BUILD)/slm_model
	$(PYTHON) ../tools/gen_case.py $< $(CASES)/$*
	$(BUILD)/slm_model --case $(CASES)/$* --codes $(CASES)/$*/codes.hex --stats $@.tmp
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)

.PHONY: all cases clean
