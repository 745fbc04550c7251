# ============================================================================
# Makefile : bit-exact model library, model and generator
# ============================================================================
BUILD    ?= ../build/model
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wno-unknown-pragmas -ffp-contract=off
OPENMP   := $(shell echo 'int main(){}' | $(CXX) -fopenmp -x c++ - -o /dev/null 2>/dev/null && echo -fopenmp)

LIBRARY_SOURCES := census.cpp search.cpp checker.cpp datagram.cpp flow.cpp files.cpp case_file.cpp score.cpp
LIBRARY_OBJECTS := $(addprefix $(BUILD)/obj/,$(LIBRARY_SOURCES:.cpp=.o))
LIBRARY         := $(BUILD)/librisnjak_model.a
MODEL           := $(BUILD)/risnjak_model
GENERATOR       := $(BUILD)/risnjak_gen

.PHONY: all check full clean
.SECONDARY:

all: $(LIBRARY) $(MODEL) $(GENERATOR)

$(BUILD)/obj/%.o: src/%.cpp $(wildcard src/*.h) | $(BUILD)/obj
	$(CXX) $(CXXFLAGS) $(OPENMP) -c $< -o $@

$(LIBRARY): $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL): $(BUILD)/obj/risnjak_model.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $(OPENMP) $^ -o $@

$(GENERATOR): $(BUILD)/obj/generate.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $(OPENMP) $^ -o $@

$(BUILD)/obj:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Test cases: check runs the short ones, full the 1280x800 ones
# ----------------------------------------------------------------------------
CASES       ?= ../tests/cases
# The top_* cases feed the top-level testbench and are run there
SHORT_LOGS  := $(patsubst $(CASES)/%.cfg,$(BUILD)/cases/%.log,$(filter-out %_full.cfg $(CASES)/top_%.cfg,$(wildcard $(CASES)/*.cfg)))
FULL_LOGS   := $(patsubst $(CASES)/%.cfg,$(BUILD)/cases/%.log,$(wildcard $(CASES)/*_full.cfg))

check: $(SHORT_LOGS)

full: $(FULL_LOGS)

$(BUILD)/cases/%.seq $(BUILD)/cases/%.truth: $(CASES)/%.cfg $(GENERATOR) | $(BUILD)/cases
	$(GENERATOR) $< -o $(BUILD)/cases/$*.seq --truth $(BUILD)/cases/$*.truth

# A short case that requests no check could never fail, so it fails here
$(SHORT_LOGS): REQUIRE_CHECKS := --require-checks

$(BUILD)/cases/%.log: $(BUILD)/cases/%.seq $(BUILD)/cases/%.truth $(CASES)/%.cfg $(MODEL)
	$(MODEL) --case $(CASES)/$*.cfg --truth $(BUILD)/cases/$*.truth $(REQUIRE_CHECKS) $< > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	cat $@

$(BUILD)/cases:
	mkdir -p $@

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases $(LIBRARY) $(MODEL) $(GENERATOR)
