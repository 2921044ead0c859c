# Aulla-CCS

# Every result is rebuilt from committed files into build/. Stages follow make's timestamp rules, and each also
# depends on a list of its input names and tool versions that is rewritten only when these change, so a file added
# or dropped, or a new tool version, rebuilds it too.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/pictures.mk
include flow/handoff.mk
include eco/eco.mk
include scripts/drc.mk

.PHONY: lint bench synth equiv-synth equiv-place equiv-final

# RTL lint
# The macro models and kit cells are read only to resolve instances, so their own warnings are waived.
LINT_DIR := build/lint
LINT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LINT_MODELS := tb/models/ccs_fault_pkg.sv $(foreach macro,$(MACROS),tb/models/$(macro).sv)

lint:
	@echo "lint: $(words $(RTL_FILES)) RTL files"
	@mkdir -p $(LINT_DIR)
	printf '%s\n' '`verilator_config' 'lint_off -file "$(LINT_CELLS)"' 'lint_off -rule SPECIFYIGN -file "$(LINT_CELLS)"' \
	    'lint_off -file "tb/models/*"' > $(LINT_DIR)/waivers.vlt
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module aulla_ccs $(LINT_DIR)/waivers.vlt tests/lint_waivers.vlt $(LINT_MODELS) $(LINT_CELLS) $(RTL_FILES)
	@echo "lint: clean"

# Testbench
bench:
	tests/run_bench.sh

# Synthesis
synth: $(SYNTH_NETLIST)

# Equivalence of the synthesized and the placed netlist with the RTL
equiv-synth: $(EQUIV_DIR)/synth/PASS

equiv-place: $(EQUIV_DIR)/place/PASS

equiv-final: $(EQUIV_DIR)/final/PASS

ifneq ($(filter equiv-place,$(MAKECMDGOALS)),)
ifeq ($(PLACED_NETLIST),)
$(error equiv-place needs PLACED_NETLIST from flow/flow.mk)
endif
endif

# Continuous integration
# Each step is its own target so that a failure names the step. The sign-off command judges the function and the
# early constraints; the layout runs through detailed placement, whose netlist is proved against the RTL.
CI_DIR := build/ci
SIGNOFF_CONFIG := signoff/aulla_ccs.toml
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
DOCS := $(wildcard doc/*.rst) README.rst $(wildcard tb/*.rst) $(wildcard runs/*.rst) $(wildcard tools/*.rst)

.PHONY: ci docs ci-function ci-early

CI_STEPS := docs lint bench ci-function synth ci-layout place equiv-place ci-early scan-shift scan-shift-case reset-x reset-x-case

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: make $$step"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED in $$((SECONDS - start)) s"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

docs:
	@echo "docs: $(words $(DOCS)) files"
	@for file in $(DOCS); do python3 -m docutils --halt=warning --report=warning $$file /dev/null || exit 1; done
	@echo "docs: clean"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early

# Whole sign-off
# Rebuilds the routed base, the 800 MHz revision by its ECO rounds and both GDS, runs the sign-off command on
# both configurations, then the project's own checks of what it does not measure on both. Every part runs even
# when one fails, and the target fails if any does. SIGNOFF_FLAGS=--record writes both runs' figures to
# runs/signoff.csv.
SIGNOFF_DIR := build/signoff/aulla_ccs
SIGNOFF_800_CONFIG := signoff/aulla_ccs_800.toml
SIGNOFF_800_DIR := build/signoff/aulla_ccs_800
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := clock-report vt-share spare-report spare-timing layout-check equiv-final eco-clock-report eco-vt-share \
    eco-spare-report eco-spare-timing eco-count eco-equiv
SIGNOFF_SIMS := "scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=$(SIM_DIR)/scan_shift_base" \
    "scan-shift SCAN_NETLIST=$(ECO_FINAL).v SCAN_DIR=$(SIM_DIR)/scan_shift_800" \
    "reset-x RESET_NETLIST=$(FINAL_NETLIST) RESET_DIR=$(SIM_DIR)/reset_x_base" \
    "reset-x RESET_NETLIST=$(ECO_FINAL).v RESET_DIR=$(SIM_DIR)/reset_x_800"

.PHONY: signoff
signoff: routed eco
	@status=0; signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	signoff run $(SIGNOFF_800_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_800_DIR) || status=1; \
	for check in $(SIGNOFF_OWN); do $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in $(SIGNOFF_SIMS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
