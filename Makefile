# ============================================================================
# Makefile : ssbm from RTL to GDS, with its checks and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
LANES     ?= 1
THREADS   ?= 4

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
COUNT_DIR := $(BUILD)/synth_lanes2
EQUIV_DIR := $(BUILD)/equiv
CI_DIR    := $(BUILD)/ci
STAMP     := scripts/stage_stamp.sh
# One layout, signed off at each grade: 1.475 GHz (the specification's) and
# 1.65 GHz
SIGNOFF_CONFIG      := signoff/ssbm.toml
SIGNOFF_FAST_CONFIG := signoff/ssbm_fast.toml
SIGNOFF             := signoff run $(SIGNOFF_CONFIG)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_LIST  := rtl/files.f
RTL_FILES := $(shell grep -Ev '^[[:space:]]*(#|//|$$)' $(RTL_LIST))
SDC_FILES := $(sort $(wildcard sdc/*.sdc sdc/*.tcl))

# ASAP7 LVT at the slow corner. The first library sets the units, so the
# macros come last.
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LVT_LIBS   := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib \
              $(LIB_DIR)/fakeregfile_128x64.lib \
              $(LIB_DIR)/fakeregfile_64x64.lib
SLOW_LIBS  := $(LVT_LIBS) $(MACRO_LIBS)

# Timing repair in the layout also takes SLVT cells, which the proof of the
# layout's netlist needs
SLVT_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Names shared with the layout
# ----------------------------------------------------------------------------

SYNTH_NETLIST := $(SYNTH_DIR)/ssbm.v
SYNTH_SDC     := $(SYNTH_DIR)/ssbm.sdc

# flow/layout.mk may set these to its own results, and add its own checks
# to the sign-off run
PROJECT_CHECKS :=
LAYOUT_PLACED_DEF    ?= $(BUILD)/layout/ssbm_placed.def
LAYOUT_FINAL_NETLIST ?= $(BUILD)/layout/ssbm_final.v
LAYOUT_CHECKS        ?= $(BUILD)/layout/ci_checks.txt

-include flow/layout.mk
include tools/tools.mk
include scripts/checks.mk

.PHONY: all synth cells equiv equiv-layout bench bench-fast race-monitor race-monitor-released mutants early layout-gate ci signoff clean FORCE
FORCE:

all: synth equiv layout

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ '$(SYNTH_SETTINGS) lanes $(LANES)' $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

$(COUNT_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ '$(SYNTH_SETTINGS) lanes 2' $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

# One file, since the layout flow copies its SDC away from the files that
# it sources
$(SYNTH_DIR)/sdc.stamp: FORCE
	@$(STAMP) $@ '' $(SDC_FILES) scripts/flatten_sdc.tcl

$(SYNTH_SDC): $(SYNTH_DIR)/sdc.stamp
	tclsh scripts/flatten_sdc.tcl sdc/ssbm_flow.sdc $@

# Cell counts for both lane counts, the second at two lanes
cells: $(SYNTH_NETLIST) $(COUNT_DIR)/ssbm.v
	@for dir in $(SYNTH_DIR) $(COUNT_DIR); do \
	  printf '%-20s %s\n' $$dir "$$(head -4 $$dir/ssbm.results.rpt | tail -3 | tr '\n' ' ')"; \
	done

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth/inputs.stamp: FORCE $(SYNTH_NETLIST)
	@$(STAMP) $@ 'lanes $(LANES) $(SLOW_LIBS)' $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv_job.yaml

equiv-layout: $(EQUIV_DIR)/layout/pass

# Both proofs of release 1.3's netlists end without an answer, a listed
# miss (README, section 3): synthesis puts 39 of its own clock gates behind
# the lane's frame gate, and the checker pairs no gate that another gate
# clocks. These steps rerun the proof and pass only while it still ends
# undecided, so a proof (the listing is then stale) or a difference fails
# them.
.PHONY: equiv-miss equiv-layout-miss
equiv-miss:
	@$(MAKE) --no-print-directory equiv || true
	grep -q 'Verdict: INCONCLUSIVE (exit 2)' $(EQUIV_DIR)/synth/run.log
	@echo "PASS equiv-miss: the synthesized netlist's proof is still undecided (listed miss)"

equiv-layout-miss:
	@$(MAKE) --no-print-directory equiv-layout || true
	grep -q 'Verdict: INCONCLUSIVE (exit 2)' $(EQUIV_DIR)/layout/run.log
	@echo "PASS equiv-layout-miss: the routed netlist's proof is still undecided (listed miss)"

$(EQUIV_DIR)/layout/inputs.stamp: FORCE
	@$(STAMP) $@ 'lanes $(LANES) $(SLOW_LIBS) $(SLVT_LIBS)' $(LAYOUT_FINAL_NETLIST) $(RTL_FILES) tools/equiv_job.yaml \
	  scripts/drop_outputs.tcl

# ----------------------------------------------------------------------------
# Function and constraints (sign-off tool, own folders when run side by side)
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

# The 1.65 GHz grade's design file and its runs at 606 ps
bench-fast:
	signoff run $(SIGNOFF_FAST_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_fast

# profile_rmw on the RTL with monitors bound in, which count its races. The
# race case of tests/race runs at both periods. The released case no longer
# races on release 1.3's lane timing and must fail with a missing race only.
race-monitor:
	BUILD_DIR=$(BUILD)/race_monitor tb/monitors/run.sh tests/race
	BUILD_DIR=$(BUILD)/race_monitor scripts/race_monitor.sh 0.606 tests/race

race-monitor-released:
	BUILD_DIR=$(BUILD)/race_miss scripts/race_miss.sh tests/cases

mutants:
	$(SIGNOFF) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# On the placed DEF once the layout has one, else on the synthesized netlist
EARLY_INPUT = $(if $(wildcard $(LAYOUT_PLACED_DEF)),$(LAYOUT_PLACED_DEF),$(SYNTH_NETLIST))

early: synth
	$(SIGNOFF) --early $(EARLY_INPUT) -j $(THREADS) --out $(BUILD)/signoff/early

# Counts and slack that the layout reports, against the list of open items
# (the sign-off tool takes one list, in signoff/ or tb/)
PENDING := $(firstword $(wildcard signoff/pending tb/pending))

layout-gate:
	tclsh scripts/layout_gate.tcl $(LAYOUT_CHECKS) $(PENDING)

# ----------------------------------------------------------------------------
# Unit and OCC simulations
# ----------------------------------------------------------------------------

.PHONY: unit-backend unit-bins unit-ingress unit-lane unit-lane-idle unit-wrapper macro-edges capture-pulses mutant-tests occ

unit-backend:
	@mkdir -p $(BUILD)/unit_backend
	BUILD_DIR=$(BUILD)/unit_backend THREADS=$(THREADS) tb/unit/backend/run.sh | tee $(BUILD)/unit_backend/run.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/unit_backend/run.log

# Accumulator adds of scaled bins, with pairs of accesses to one word at
# distances 1 to 6 and a grant spacing of at least five cycles
unit-bins:
	@mkdir -p $(BUILD)/unit_bins
	BUILD_DIR=$(BUILD)/unit_bins THREADS=$(THREADS) tb/bins/run.sh | tee $(BUILD)/unit_bins/run.log
	grep -Eq '^unit_bins: [1-9][0-9]* passed, 0 failed$$' $(BUILD)/unit_bins/run.log

# Ingress, FIFO, parser and configuration, lint and benches in both
# simulators, with the fault runs expected to fail
unit-ingress:
	@mkdir -p $(BUILD)/unit_ingress
	INGRESS_WORK=$(abspath $(BUILD)/unit_ingress) tb/unit/ingress/run.sh | tee $(BUILD)/unit_ingress/run.log
	grep -Eq '^unit_ingress: [1-9][0-9]* passed, 0 failed$$' $(BUILD)/unit_ingress/run.log

# The lane against its bit-level model, also with its output held for 3,000
# cycles, the noise of late paths against the ideal bounds, the first-path
# alias guard, the transform with and without frame waits, and the start
# latency over the frame with its failing lane copies. Each must end with a
# count of passes and no failure.
UNIT_LANE := $(BUILD)/unit_lane

unit-lane:
	@mkdir -p $(UNIT_LANE)
	BUILD_DIR=$(abspath $(UNIT_LANE))/run_lane python3 tb/unit/lane/run_lane.py | tee $(UNIT_LANE)/run_lane.log
	BUILD_DIR=$(abspath $(UNIT_LANE))/run_lane_stall python3 tb/unit/lane/run_lane.py --long-stall \
	  | tee $(UNIT_LANE)/run_lane_stall.log
	python3 tb/unit/lane/check_late_path.py --build $(abspath $(UNIT_LANE))/late_path | tee $(UNIT_LANE)/late_path.log
	python3 tb/unit/lane/check_alias.py | tee $(UNIT_LANE)/alias.log
	BUILD_DIR=$(abspath $(UNIT_LANE))/ifft python3 tb/unit/lane/check_ifft.py | tee $(UNIT_LANE)/ifft.log
	python3 tb/unit/lane/check_start.py --build $(abspath $(UNIT_LANE))/start | tee $(UNIT_LANE)/start.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(UNIT_LANE)/run_lane.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(UNIT_LANE)/run_lane_stall.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(UNIT_LANE)/late_path.log
	grep -Eq '^([1-9][0-9]*) of \1 early paths found: pass$$' $(UNIT_LANE)/alias.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(UNIT_LANE)/ifft.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(UNIT_LANE)/start.log

# Lane jobs followed by idle frames and between them, against the model
unit-lane-idle:
	@mkdir -p $(UNIT_LANE)
	BUILD_DIR=$(abspath $(UNIT_LANE))/idle tb/unit/lane/run_idle.sh | tee $(UNIT_LANE)/idle.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(UNIT_LANE)/idle.log

# Gated register file wrappers against ungated twins, with two bad copies
unit-wrapper:
	@mkdir -p $(BUILD)/unit_wrapper
	BUILD_DIR=$(abspath $(BUILD)/unit_wrapper) tb/unit/wrapper/run.sh | tee $(BUILD)/unit_wrapper/run.log
	grep -Eq '^unit_wrapper: [1-9][0-9]* passed, 0 failed$$' $(BUILD)/unit_wrapper/run.log

# Every macro clock pin gets an edge in each cycle with its enable high
macro-edges:
	@mkdir -p $(BUILD)/macro_edges
	BUILD_DIR=$(abspath $(BUILD)/macro_edges) tb/monitors/run_edges.sh | tee $(BUILD)/macro_edges/run.log
	grep -q '^PASS macro edges$$' $(BUILD)/macro_edges/run.log

# Capture pulses of the synthesized netlist at each macro clock pin, and the
# same with one read gate held open, which must fail
capture-pulses: $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/capture
	python3 tb/unit/wrapper/run_capture.py --netlist $(SYNTH_NETLIST) --work $(abspath $(BUILD)/capture) \
	  --threads $(THREADS) | tee $(BUILD)/capture/run.log
	python3 tb/unit/wrapper/run_capture.py --netlist $(SYNTH_NETLIST) --work $(abspath $(BUILD)/capture_bad) \
	  --threads $(THREADS) --bad | tee $(BUILD)/capture/bad.log
	grep -q '^PASS capture pulses$$' $(BUILD)/capture/run.log
	grep -q '^PASS capture pulses, bad input' $(BUILD)/capture/bad.log

# Survivors of the mutant check that a unit check or an extra case now
# catches. Each patch is applied to a copy of rtl/, and its check must fail
# with its own message.
# The tracker's are caught by extra cases (scripts/mutant_cases.sh)
MUTANT_TESTS      := bin_scaler_sat sdf_rd_en sss_en parser_port
MUTANT_CASE_TESTS := origin_reset origin_step_cell9 origin_step_cell10 origin_step_cell11 aligned_word \
                     sss_issue_reset

mutant-tests:
	@mkdir -p $(BUILD)/mutant_tests
	{ for name in $(MUTANT_TESTS); do \
	    BUILD_DIR=$(abspath $(BUILD)/mutant_tests) THREADS=$(THREADS) tb/mutants/run.sh $$name || true; \
	  done; \
	  for name in $(MUTANT_CASE_TESTS); do \
	    BUILD_DIR=$(abspath $(BUILD)/mutant_tests) THREADS=$(THREADS) scripts/mutant_cases.sh $$name || true; \
	  done; } | tee $(BUILD)/mutant_tests/run.log
	test "$$(grep -c '^PASS' $(BUILD)/mutant_tests/run.log)" -eq $(words $(MUTANT_TESTS) $(MUTANT_CASE_TESTS))

occ:
	@mkdir -p $(BUILD)/occ
	OCC_WORK=$(abspath $(BUILD)/occ) tb/occ/run.sh | tee $(BUILD)/occ/run.log

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

# Stages in turn, chains joined by commas side by side, targets joined by '>'
# in turn (scripts/run_steps.sh). Every target runs even when an earlier one
# fails, and the last line counts them.
CI_STEPS ?= synth \
            equiv-miss,bench>bench-fast>mutants^bench,layout-ci>layout-gate>layout-check>equiv-layout-miss>early,unit-backend>unit-bins>unit-ingress>occ>race-monitor>race-monitor-released>cases-extra>unit-lane>unit-lane-idle>unit-wrapper>macro-edges>mutant-tests>capture-pulses

ci:
	@scripts/run_steps.sh $(CI_DIR) $(foreach stage,$(CI_STEPS),'$(stage)')

# From a clean checkout: every result, then the whole sign-off run and the
# project's own checks
SIGNOFF_STEPS ?= synth cells,equiv,layout,unit-backend>unit-bins>unit-ingress>occ>race-monitor>race-monitor-released>unit-lane>unit-lane-idle>unit-wrapper>macro-edges>mutant-tests>capture-pulses equiv-layout,full-signoff>full-signoff-fast $(PROJECT_CHECKS)

# SIGNOFF_FLAGS=--release judges the release bars, and --record renews
# runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: full-signoff full-signoff-fast
full-signoff:
	$(SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

full-signoff-fast:
	signoff run $(SIGNOFF_FAST_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff:
	@scripts/run_steps.sh $(BUILD)/signoff_steps $(foreach stage,$(SIGNOFF_STEPS),'$(stage)')

clean:
	rm -rf $(SYNTH_DIR) $(COUNT_DIR) $(EQUIV_DIR) $(CI_DIR) $(BUILD)/signoff $(BUILD)/signoff_steps
