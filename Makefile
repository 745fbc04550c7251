# ============================================================================
# Makefile : build flow, checks and release runs
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

BUILD ?= build/flow
TOP   ?= risnjak_top
RTL   ?= $(sort $(shell find rtl -name '*.v'))
LPF   ?= constraints/risnjak.lpf
SEED  ?= 2
SEEDS ?= 1 2 3 4

# Every output of a stage sits next to a stamp (inputs.sha) that is rewritten
# only when the content of the stage's inputs, its settings or the tool
# version change. Stages therefore rerun on content, never on file dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; $(2); sha256sum /dev/null $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all lint synth pack pnr pnr-seeds routed-checks bitstream placement test full model sim-model coverage netlist-smoke clean FORCE
all: synth

# ----------------------------------------------------------------------------
# Device
# ----------------------------------------------------------------------------
DEVICE := --85k --package CABGA554 --speed 7

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
LINT_OPTIONS := --lint-only -Wall --default-language 1364-2005 --top-module $(TOP)
LINT_WAIVERS := flow/lint.vlt
ECP5_CELLS   := $(shell yosys-config --datdir 2> /dev/null)/ecp5/cells_bb.v
# The pad buffer BB is a synthesis mapping cell, absent from cells_bb.v
PAD_CELLS    := sim/models/BB.v

lint: $(BUILD)/lint/lint.log

$(BUILD)/lint/inputs.sha: FORCE
	$(call stamp,$(LINT_OPTIONS),verilator --version,$(RTL) $(LINT_WAIVERS) $(ECP5_CELLS) $(PAD_CELLS))

$(BUILD)/lint/lint.log: $(BUILD)/lint/inputs.sha
	verilator $(LINT_OPTIONS) $(LINT_WAIVERS) -v $(ECP5_CELLS) -v $(PAD_CELLS) $(RTL) > $@.run 2>&1 || { cat $@.run; exit 1; }
	mv $@.run $@
	@echo "lint clean: $(words $(RTL)) files, top $(TOP)"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_OPTIONS := -nowidelut -top $(TOP)
SYNTH_JSON    := $(BUILD)/synth/risnjak.json

synth: $(BUILD)/synth/utilization.txt

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTH_OPTIONS),yosys -V,$(RTL))

$(SYNTH_JSON): $(BUILD)/synth/inputs.sha
	yosys -q -l $(@D)/yosys.log -p 'read_verilog $(RTL); synth_ecp5 $(SYNTH_OPTIONS) -json $@.tmp; tee -q -o $(@D)/stat.txt stat' \
	    > $(@D)/yosys.err 2>&1 || { grep -E '^ERROR' $(@D)/yosys.log || tail -n 20 $(@D)/yosys.err; exit 1; }
	mv $@.tmp $@

$(BUILD)/synth/utilization.txt: $(SYNTH_JSON) FORCE
	python3 scripts/synth_summary.py $(<D)/stat.txt --top $(TOP) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

# ----------------------------------------------------------------------------
# Packing for the device
# ----------------------------------------------------------------------------
PACK_OPTIONS := $(DEVICE) --lpf $(LPF) --pack-only

pack: $(BUILD)/pack/packed.json

$(BUILD)/pack/inputs.sha: $(SYNTH_JSON) FORCE
	$(call stamp,$(PACK_OPTIONS),nextpnr-ecp5 --version 2>&1,$(LPF) $(SYNTH_JSON))

$(BUILD)/pack/packed.json: $(BUILD)/pack/inputs.sha
	nextpnr-ecp5 $(PACK_OPTIONS) --json $(SYNTH_JSON) --write $@.tmp --log $(@D)/nextpnr.log --quiet
	python3 scripts/check_pack.py --log $(@D)/nextpnr.log --packed $@.tmp --lpf $(LPF) | tee $(@D)/check.txt
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Place and route, release runs
# ----------------------------------------------------------------------------
FLOORPLAN   := flow/floorplan.py
REPAIR      := flow/region_repair.py
PNR_OPTIONS := $(DEVICE) --lpf $(LPF) --placer static --pre-place $(FLOORPLAN) --pre-route $(REPAIR)

pnr: $(BUILD)/pnr/seed$(SEED)/timing.txt

# A failing seed keeps its report and its log for the record.
$(BUILD)/pnr/seed%/inputs.sha: $(SYNTH_JSON) FORCE
	$(call stamp,$(PNR_OPTIONS) --seed $*,nextpnr-ecp5 --version 2>&1,$(LPF) $(SYNTH_JSON) $(FLOORPLAN) $(REPAIR))

# A seed whose placement leaves its floorplan regions fails like one that
# misses timing, and its verdict says so.
$(BUILD)/pnr/seed%/timing.txt: $(BUILD)/pnr/seed%/inputs.sha
	rm -f $@ $(@D)/report.json $(@D)/routed.json $(@D)/routed.config $(@D)/routed.sdf $(@D)/nextpnr.status \
	    $(@D)/floorplan.txt $(@D)/repair.txt $(@D)/regions.txt
	FLOORPLAN_REPORT=$(@D)/floorplan.txt REGION_REPAIR_REPORT=$(@D)/repair.txt FLOORPLAN_DIR=$(dir $(FLOORPLAN)) \
	    nextpnr-ecp5 $(PNR_OPTIONS) --seed $* --json $(SYNTH_JSON) \
	    --write $(@D)/routed.json --textcfg $(@D)/routed.config --sdf $(@D)/routed.sdf \
	    --report $(@D)/report.json --log $(@D)/nextpnr.log --quiet > /dev/null 2>&1 \
	    && echo 0 > $(@D)/nextpnr.status || echo $$? > $(@D)/nextpnr.status
	python3 scripts/timing_report.py $(@D) --lpf $(LPF) --seed $* > $(@D)/timing.run && timing=0 || timing=1; \
	python3 scripts/region_check.py $(@D)/routed.json --floorplan $(FLOORPLAN) > $(@D)/regions.txt 2>&1 \
	    && regions=0 || { regions=1; timing_verdict=$$(cat $(@D)/verdict.txt 2> /dev/null || true); \
	    echo "seed $*: fail, placement outside the floorplan ($$timing_verdict)" > $(@D)/verdict.txt; }; \
	cat $(@D)/timing.run $(@D)/regions.txt; cat $(@D)/floorplan.txt $(@D)/repair.txt 2> /dev/null || true; \
	[ $$timing -eq 0 ] && [ $$regions -eq 0 ]
	mv $(@D)/timing.run $@

# Four seeds side by side, one core each. The committed seed must close, and
# so must one of the other three.
pnr-seeds:
	$(MAKE) --no-print-directory -k -j4 $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/timing.txt) || true
	python3 scripts/timing_report.py --seeds $(BUILD)/pnr --committed $(SEED) $(SEEDS) | tee $(BUILD)/pnr/seeds.txt

# ----------------------------------------------------------------------------
# Crossings and pin delays of the routed runs
# ----------------------------------------------------------------------------
# Both read the routed netlist and SDF that a seed left, whether or not its
# timing closed.
$(BUILD)/pnr/seed%/crossings.txt: FORCE
	python3 scripts/crossing_check.py $(@D) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

$(BUILD)/pnr/seed%/pin_delays.txt: FORCE
	python3 scripts/io_delays.py $(@D) --lpf $(LPF) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

routed-checks:
	$(MAKE) --no-print-directory -k -j3 $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/crossings.txt $(BUILD)/pnr/seed$(seed)/pin_delays.txt)

bitstream: $(BUILD)/bitstream/risnjak.bit

$(BUILD)/bitstream/risnjak.bit: $(BUILD)/pnr/seed$(SEED)/timing.txt
	@mkdir -p $(@D)
	ecppack $(<D)/routed.config $@

placement: $(BUILD)/placement/risnjak_seed$(SEED).png

$(BUILD)/placement/risnjak_seed$(SEED).png: $(BUILD)/pnr/seed$(SEED)/timing.txt scripts/placement_png.py $(FLOORPLAN)
	@mkdir -p $(@D)
	python3 scripts/placement_png.py $(<D)/routed.json $@ --floorplan $(FLOORPLAN)

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
model:
	@command -v rumur > /dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }
	sh murphi/run.sh $(CURDIR)/$(BUILD)/murphi

# ----------------------------------------------------------------------------
# Model and generator of the top-level bench
# ----------------------------------------------------------------------------
# Every run of sim/top/run.sh makes them in build/model. Runs started side by
# side would link the same files at once, so they are made first.
sim-model:
	$(MAKE) --no-print-directory -C model BUILD=$(CURDIR)/build/model > /dev/null

# ----------------------------------------------------------------------------
# Line coverage of the top-level bench, outside CI
# ----------------------------------------------------------------------------
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_RUNS  := ci long store_check store_test line_break

coverage: $(COVERAGE_RUNS:%=$(COVERAGE_BUILD)/%.dat)
	bash scripts/test_coverage_report.sh $(COVERAGE_BUILD)/faults $<
	python3 scripts/coverage_report.py --rtl rtl $^ $(COVERAGE_RUNS:%=--bench-log $(COVERAGE_BUILD)/%.log) \
	    | tee $(COVERAGE_BUILD)/report.txt

# A run that crashes or times out writes no coverage file, and the report
# fails on it. A run that fails its checks is reported by its closing line.
$(COVERAGE_BUILD)/%.dat: FORCE | sim-model
	@mkdir -p $(@D)
	rm -f $@
	COVERAGE_FILE=$(CURDIR)/$@ TAG=_coverage JOBS=3 bash sim/top/run.sh $* > $(@D)/$*.log 2>&1 || true
	@tail -n 1 $(@D)/$*.log

# ----------------------------------------------------------------------------
# Gate-level smoke test, outside CI
# ----------------------------------------------------------------------------
# The bench's frames have 16 lines, so the netlist is synthesized with the
# bench's sizes. Synthesis folds them into constants, and the shell that
# wrapper.py writes checks them against the values that the bench sets.
GATE_BUILD      := $(BUILD)/gate
GATE_PARAMETERS := FRAME_LINES=16 SDRAM_INIT_CYCLES=2000 CAMERA_LOCK_WORDS=100

netlist-smoke: $(GATE_BUILD)/netlist.v
	bash sim/gate/run.sh $(GATE_BUILD) $(GATE_PARAMETERS:%=--parameter %)

$(GATE_BUILD)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_OPTIONS) $(GATE_PARAMETERS),yosys -V,$(RTL))

$(GATE_BUILD)/netlist.v: $(GATE_BUILD)/inputs.sha
	yosys -q -l $(@D)/yosys.log -p 'read_verilog $(RTL); chparam $(foreach setting,$(GATE_PARAMETERS),-set $(subst =, ,$(setting))) $(TOP); synth_ecp5 $(SYNTH_OPTIONS); rename $(TOP) risnjak_netlist; write_verilog -noexpr $@.tmp' \
	    > $(@D)/yosys.err 2>&1 || { grep -E '^ERROR' $(@D)/yosys.log || tail -n 20 $(@D)/yosys.err; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# CI stages
# ----------------------------------------------------------------------------
UNIT_BENCHES := $(sort $(wildcard sim/unit/*/run.sh sim/unit/*/run_*tests.sh))
UNIT_STAGES  := $(foreach bench,$(UNIT_BENCHES),unit-$(notdir $(patsubst %/,%,$(dir $(bench)))))
$(foreach bench,$(UNIT_BENCHES),$(eval STAGE_unit-$(notdir $(patsubst %/,%,$(dir $(bench)))) := bash $(bench)))

STAGE_pins        := python3 scripts/check_pins.py
STAGE_pins-faults := env PINOUT_BUILD=$(BUILD)/pinout bash scripts/test_check_pins.sh
STAGE_floorplan   := python3 scripts/test_region_check.py
STAGE_region-repair := python3 scripts/test_region_repair.py
STAGE_timing-report := python3 scripts/test_timing_report.py
STAGE_synth-summary := python3 scripts/test_synth_summary.py
STAGE_model-check := $(MAKE) -C model all check BUILD=$(CURDIR)/$(BUILD)/model
STAGE_model-tests := $(MAKE) -C model/tests BUILD=$(CURDIR)/$(BUILD)/model
STAGE_sim-models  := env MODEL_TESTS_BUILD=$(BUILD)/model_tests sh sim/models/tests/run_tests.sh
STAGE_lint        := $(MAKE) --no-print-directory lint
STAGE_top-bench   := bash sim/top/run.sh --ci
STAGE_synth       := $(MAKE) --no-print-directory synth
STAGE_pack        := $(MAKE) --no-print-directory pack
# Eight rows at a time, because each frame-store row takes about nine minutes
# and the stage follows synthesis
STAGE_mutation    := python3 scripts/mutate.py run --build $(BUILD) --jobs 8
STAGE_mutate-rules := python3 scripts/test_mutate.py
STAGE_routed-faults := env ROUTED_CHECKS_BUILD=$(BUILD)/routed_checks bash scripts/test_routed_checks.sh
STAGE_camera-fifo-proof := env FORMAL_BUILD=$(BUILD)/formal bash formal/camera_fifo/run.sh

TEST_STAGES := pins pins-faults routed-faults floorplan region-repair timing-report synth-summary mutate-rules model-check model-tests sim-models $(UNIT_STAGES) lint \
               camera-fifo-proof top-bench synth pack mutation
TEST_JOBS   ?= 8

$(BUILD)/test/pack.result $(BUILD)/test/mutation.result: $(BUILD)/test/synth.result

$(BUILD)/test/%.result: FORCE
	@bash scripts/stage.sh $* $(@D) $(STAGE_$*)

test:
	@rm -rf $(BUILD)/test
	@echo "test stages: $(TEST_STAGES)"
	@$(MAKE) --no-print-directory -k -j$(TEST_JOBS) $(TEST_STAGES:%=$(BUILD)/test/%.result) || true
	@bash scripts/stage.sh --summary $(BUILD)/test $(TEST_STAGES)

# ----------------------------------------------------------------------------
# Release runs, outside CI
# ----------------------------------------------------------------------------
OOC_RUNS := $(sort $(wildcard flow/ooc/*/run_ooc.sh))
OOC_STAGES := $(foreach run,$(OOC_RUNS),ooc-$(notdir $(patsubst %/,%,$(dir $(run)))))
$(foreach run,$(OOC_RUNS),$(eval STAGE_ooc-$(notdir $(patsubst %/,%,$(dir $(run)))) := bash $(run)))

STAGE_top-full      := bash sim/top/run.sh --full
STAGE_checker-full  := bash sim/unit/checker/run_checker_tests.sh verilator full
STAGE_search-full   := env FULL_HEIGHT=1 bash sim/unit/search_path/run.sh
STAGE_coverage      := $(MAKE) --no-print-directory -j2 coverage
STAGE_netlist-smoke := $(MAKE) --no-print-directory netlist-smoke
STAGE_four-state    := bash sim/top/four_state.sh
STAGE_murphi        := $(MAKE) --no-print-directory model
STAGE_pnr-seeds     := $(MAKE) --no-print-directory pnr-seeds
STAGE_routed-checks := $(MAKE) --no-print-directory routed-checks
STAGE_bitstream     := $(MAKE) --no-print-directory bitstream placement

# Longest stages first, so that they start together
FULL_STAGES := netlist-smoke pnr-seeds top-full coverage $(OOC_STAGES) checker-full search-full four-state murphi \
               routed-checks bitstream
FULL_JOBS   ?= 4

$(BUILD)/full/bitstream.result $(BUILD)/full/routed-checks.result: $(BUILD)/full/pnr-seeds.result

$(BUILD)/full/%.result: FORCE
	@STAGE_LIMIT=36000 bash scripts/stage.sh $* $(@D) $(STAGE_$*)

full:
	@rm -rf $(BUILD)/full
	@$(MAKE) --no-print-directory sim-model
	@echo "release stages: $(FULL_STAGES)"
	@$(MAKE) --no-print-directory -k -j$(FULL_JOBS) $(FULL_STAGES:%=$(BUILD)/full/%.result) || true
	@bash scripts/stage.sh --summary $(BUILD)/full $(FULL_STAGES)

clean:
	rm -rf $(BUILD)
