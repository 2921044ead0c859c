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
include flow/flow.mk

.PHONY: lint bench synth equiv-synth equiv-place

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
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module aulla_ccs $(LINT_DIR)/waivers.vlt $(LINT_MODELS) $(LINT_CELLS) $(RTL_FILES)
	@echo "lint: clean"

# Testbench
bench:
	tests/run_bench.sh

# Synthesis
synth: $(SYNTH_NETLIST)

# Equivalence of the synthesized and the placed netlist with the RTL
equiv-synth: $(EQUIV_DIR)/synth/PASS

equiv-place: $(EQUIV_DIR)/place/PASS

ifneq ($(filter equiv-place,$(MAKECMDGOALS)),)
ifeq ($(PLACED_NETLIST),)
$(error equiv-place needs PLACED_NETLIST from flow/flow.mk)
endif
endif
