# Simulation checks

SIM_DIR := build/checks
SIM_OPTIONS := --seed 1 --timescale 1ns/10ps --threads 1 --build-threads 1
SIM_TIMEOUT_S := 600
SIM_MODELS = tb/models/ccs_fault_pkg.sv $(foreach macro,$(MACROS),tb/models/$(macro).sv)

.PHONY: scan-shift reset-x scan-shift-case reset-x-case

# Kit cell models
# The kit has models of its RVT cells alone. LVT and SLVT cells have the same function, so copies of the models
# under their names are made at run time.
SIM_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_CELLS := $(sort $(wildcard $(SIM_KIT_DIR)/asap7sc7p5t_*.v)) $(SIM_KIT_DIR)/empty.v
SIM_SEQ_CELLS := $(wildcard $(SIM_KIT_DIR)/asap7sc7p5t_SEQ_*.v)
SIM_CELLS := $(SIM_KIT_CELLS) $(SIM_DIR)/cells/lvt.v $(SIM_DIR)/cells/slvt.v

$(SIM_DIR)/cells/lvt.v: $(SIM_KIT_CELLS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(SIM_DIR)/cells/slvt.v: $(SIM_KIT_CELLS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

# Run one testbench and pass only on a clean exit with its pass line: name, top, files, log
# Kit cells are read as a library so that none of them becomes a top.
define sim_check
	@echo "$(1): simulating $(2)"
	@start=$$SECONDS; timeout $(SIM_TIMEOUT_S) $(SIM) sim $(SIM_OPTIONS) -nospecify --top $(2) \
	    $(filter-out $(SIM_CELLS) $(SIM_SEQ_CELLS),$(3)) $(addprefix -v ,$(filter $(SIM_CELLS) $(SIM_SEQ_CELLS),$(3))) \
	    > $(4) 2>&1; status=$$?; \
	    grep -E '^$(1): ' $(4); \
	    if [ $$status -ne 0 ]; then grep -iE 'error|fatal' $(4) | grep -v '^$(1): ' | head -20; fi; \
	    echo "$(1): simulator exit $$status after $$((SECONDS - start)) s, log $(4)"; \
	    test $$status -eq 0 && grep -q '^$(1): PASS' $(4)
endef

# Scan shift on the stitched netlist
SCAN_NETLIST = $(PLACED_NETLIST)
SCAN_CHAINS = $(FLOW_DIR)/aulla_ccs.chains
SCAN_DIR = $(SIM_DIR)/scan_shift
SCAN_FILES = $(SIM_MODELS) $(SCAN_DIR)/scan_chain_pkg.sv $(SCAN_NETLIST) $(SIM_CELLS) tests/scan_shift_tb.sv

scan-shift: $(SIM_CELLS)
	@echo "scan shift: netlist $(SCAN_NETLIST), chains $(SCAN_CHAINS)"
	@test -f "$(SCAN_NETLIST)" || { echo "scan shift: no netlist $(SCAN_NETLIST), run make place"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@python3 tests/scan_chains.py $(SCAN_CHAINS) $(SCAN_DIR)/scan_chain_pkg.sv
	$(call sim_check,scan shift,scan_shift_tb,$(SCAN_FILES),$(SCAN_DIR)/sim.log)

# Reset from the unknown state, on the RTL or on a netlist given as RESET_NETLIST
RESET_NETLIST =
RESET_RTL = $(RTL_FILES)
RESET_DIR = $(SIM_DIR)/reset_x
RESET_DESIGN = $(if $(RESET_NETLIST),$(RESET_NETLIST) $(SIM_CELLS),$(RESET_RTL) $(SIM_SEQ_CELLS))

reset-x: $(SIM_CELLS)
	@echo "reset x: design $(if $(RESET_NETLIST),$(RESET_NETLIST),$(words $(RESET_RTL)) RTL files)"
	@for file in $(RESET_DESIGN); do test -f $$file || { echo "reset x: no file $$file"; exit 1; }; done
	@mkdir -p $(RESET_DIR)
	$(call sim_check,reset x,reset_x_tb,$(SIM_MODELS) $(RESET_DESIGN) tests/reset_x_tb.sv,$(RESET_DIR)/sim.log)

# Bad inputs that each check must fail on: target, variables, name, log
define expect_failure
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2); then \
	    echo "$(3): passed a bad input"; exit 1; \
	fi
	@grep -q '^$(3): FAIL' $(4) || { echo "$(3): failed for another reason, see $(4)"; exit 1; }
	@echo "$(3): failed on the bad input as it should"
endef

CASE_DIR := $(SIM_DIR)/cases
BROKEN_CHAIN_SETTINGS = SCAN_NETLIST=$(CASE_DIR)/broken_chain.v SCAN_DIR=$(CASE_DIR)/scan_shift
BROKEN_RESET_SETTINGS = RESET_RTL="$(addprefix $(CASE_DIR)/reset_x/,$(RTL_FILES))" RESET_DIR=$(CASE_DIR)/reset_x

scan-shift-case: $(SIM_CELLS)
	@mkdir -p $(CASE_DIR)/scan_shift
	python3 tests/cases/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CASE_DIR)/broken_chain.v
	$(call expect_failure,scan-shift,$(BROKEN_CHAIN_SETTINGS),scan shift,$(CASE_DIR)/scan_shift/sim.log)

reset-x-case: $(SIM_CELLS)
	rm -rf $(CASE_DIR)/reset_x
	mkdir -p $(CASE_DIR)/reset_x
	cp -r rtl $(CASE_DIR)/reset_x/rtl
	patch -s -p1 -d $(CASE_DIR)/reset_x < tests/cases/apb_slverr_reset.patch
	$(call expect_failure,reset-x,$(BROKEN_RESET_SETTINGS),reset x,$(CASE_DIR)/reset_x/sim.log)

# Testbench runs in the team's simulator, beside the Verilator build that sign-off uses
.PHONY: bench-sim
bench-sim:
	BENCH_SIM=simulator SIMULATOR=$(SIM) SIMULATOR_ARGS="sim --top ccs_tb" BENCH_DIR=$(SIM_DIR)/bench tests/run_bench.sh
