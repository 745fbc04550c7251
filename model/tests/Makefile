# ============================================================================
# Makefile : model unit tests
# ============================================================================
BUILD    ?= ../../build/unittest/model
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O1 -g -Wall -Wextra -Wno-unknown-pragmas -ffp-contract=off
SOURCE   := ../src

# The model's library sources are compiled here so that the tests never
# write into another build area.
MODEL_SOURCES := census.cpp search.cpp checker.cpp datagram.cpp flow.cpp files.cpp case_file.cpp score.cpp
TEST_SOURCES  := $(wildcard test_*.cpp)
OBJECTS       := $(addprefix $(BUILD)/model/,$(MODEL_SOURCES:.cpp=.o)) \
                 $(addprefix $(BUILD)/tests/,$(TEST_SOURCES:.cpp=.o))
RUNNER        := $(BUILD)/model_tests

.PHONY: check all clean

check: $(RUNNER)
	$(RUNNER)

all: $(RUNNER)

$(RUNNER): $(OBJECTS)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/model/%.o: $(SOURCE)/%.cpp $(wildcard $(SOURCE)/*.h) | $(BUILD)/model
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/tests/%.o: %.cpp test_runner.h $(wildcard $(SOURCE)/*.h) | $(BUILD)/tests
	$(CXX) $(CXXFLAGS) -I$(SOURCE) -c $< -o $@

$(BUILD)/model $(BUILD)/tests:
	mkdir -p $@

clean:
	rm -rf $(BUILD)
