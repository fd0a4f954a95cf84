# Unit tests of the reference model

BUILD ?= ../../build/model_tests
MODEL_BUILD ?= ../../build/model
CXX ?= g++
CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -I../../model

SOURCES := harness.cpp reference.cpp test_arithmetic.cpp test_coordinates.cpp test_cli.cpp test_yaw.cpp
OBJECTS := $(addprefix $(BUILD)/,$(SOURCES:.cpp=.o))
HEADERS := harness.h reference.h common.h command_line.h ../../model/slm_model.h

all: $(BUILD)/test_model

$(BUILD)/%.o: %.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/test_model: $(OBJECTS) $(MODEL_BUILD)/libslm_model.a
	$(CXX) $(CXXFLAGS) $^ -o $@

# The model's own makefile decides whether the library and front end are stale.
$(MODEL_BUILD)/libslm_model.a $(MODEL_BUILD)/slm_model: FORCE
	$(MAKE) -C ../../model BUILD=$(abspath $(MODEL_BUILD))

run: $(BUILD)/test_model $(MODEL_BUILD)/slm_model
	mkdir -p $(BUILD)/scratch
	$(BUILD)/test_model --model $(abspath $(MODEL_BUILD))/slm_model --scratch $(abspath $(BUILD))/scratch
	$(MAKE) yaw-zero

# An all-zero yaw table against the release 1.0 model, built from git
BASE_COMMIT ?= 95c88dc

yaw-zero: $(MODEL_BUILD)/libslm_model.a $(MODEL_BUILD)/slm_model
	bash yaw_zero_compare.sh $(BASE_COMMIT) $(abspath $(MODEL_BUILD)) $(abspath $(BUILD))/yaw_zero

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: all run yaw-zero clean FORCE
