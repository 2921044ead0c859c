# Timing ECO at 1.25 ns

# Rounds run in order on the routed base, each on the database of the one before, and the last one's result is
# copied to final.*. A round applies its committed change list and nothing else, and runs again when the content
# of the list, the base or a script changes. make eco-generate writes the list anew from repair on the base, and
# nothing that make eco or make signoff builds depends on it.
ECO_DIR := build/eco
ECO_BASE := $(FLOW_DIR)/9_final
ECO_LAST := $(ECO_DIR)/round1
ECO_FINAL := $(ECO_DIR)/final
ECO_ENV = $(FLOW_ENV) ECO_DIR=$(ECO_DIR)

.PHONY: eco eco-generate eco-round1 eco-count eco-vt-share eco-clock-report eco-spare-report eco-spare-timing eco-equiv eco-gds \
    eco-count-case \
    eco-round-case

eco: $(ECO_FINAL).v $(ECO_FINAL).gds eco-count eco-vt-share eco-clock-report eco-spare-report

eco-round1: $(ECO_DIR)/round1.odb

# Change list of round 1, from repair on the routed base
ECO_CHANGES := eco/round1_changes.tcl

eco-generate:
	@mkdir -p $(ECO_DIR)
	@echo "eco: generating $(ECO_CHANGES) from repair on $(ECO_BASE).odb"
	@start=$$SECONDS; $(ECO_ENV) ECO_START=$(ECO_BASE).odb ECO_START_DEF=$(ECO_BASE).def ECO_CHANGES=$(ECO_CHANGES) \
	    $(PNR) -exit eco/generate.tcl > $(ECO_DIR)/generate.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/generate.log; echo "eco: generation failed, see $(ECO_DIR)/generate.log"; exit 1; }; \
	    grep -E '^ECO: ' $(ECO_DIR)/generate.log; echo "eco: generation done in $$((SECONDS - start)) s"

# Round 1, from the routed base. ECO_DIR and ECO_CHANGES may be given on make's command line for a trial list.
$(ECO_DIR)/round1.inputs: $(ECO_BASE).odb $(ECO_CHANGES) eco/round1.tcl $(FLOW_COMMON) $(FLOW_MODES) FORCE
	@mkdir -p $(@D)
	@$(call update_list,$@,"$$($(PNR) -version)" $(TOOL_THREADS) $$(md5sum $(filter-out FORCE,$^)))

$(ECO_DIR)/round1.odb $(ECO_DIR)/round1.def $(ECO_DIR)/round1.v &: $(ECO_DIR)/round1.inputs
	@echo "eco: round1 started on $(ECO_BASE).odb with $(ECO_CHANGES)"
	@start=$$SECONDS; $(ECO_ENV) ECO_START=$(ECO_BASE).odb ECO_CHANGES=$(ECO_CHANGES) \
	    $(PNR) -exit eco/round1.tcl > $(ECO_DIR)/round1.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/round1.log; echo "eco: round1 failed, see $(ECO_DIR)/round1.log"; exit 1; }; \
	    grep -E '^ECO: ' $(ECO_DIR)/round1.log; echo "eco: round1 done in $$((SECONDS - start)) s"

# The last round's database, layout and netlist
$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v: $(ECO_FINAL).%: $(ECO_LAST).%
	cp $< $@

# GDS, merged as for the base
eco-gds: $(ECO_FINAL).gds

$(ECO_FINAL).gds: $(ECO_FINAL).def flow/gds.py
	@echo "eco: merging $@"
	@start=$$SECONDS; PLATFORM_DIR=$(FLOW_PLATFORM) $(PYTHON_EXE) flow/gds.py $< $@ > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/gds.log; echo "eco: GDS merge failed, see $(ECO_DIR)/gds.log"; exit 1; }; \
	    grep -E '^GDS: ' $(ECO_DIR)/gds.log; echo "eco: GDS done in $$((SECONDS - start)) s"

# Instances that all rounds together changed, against the 3% budget. The two DEFs may be given for other layouts.
ECO_COUNT_BASE = $(ECO_BASE).def
ECO_COUNT_DEF = $(ECO_FINAL).def
ECO_COUNT_LOG = $(ECO_DIR)/count.log

eco-count: $(ECO_COUNT_BASE) $(ECO_COUNT_DEF)
	@echo "eco: counting the changed instances of $(ECO_COUNT_DEF) against $(ECO_COUNT_BASE)"
	@mkdir -p $(dir $(ECO_COUNT_LOG))
	@tclsh scripts/eco_count.tcl $(ECO_COUNT_BASE) $(ECO_COUNT_DEF) | tee $(ECO_COUNT_LOG)

# Clock insertion and skew of the revision, measured again although its tree is the base's
eco-clock-report: $(ECO_FINAL).odb
	@echo "eco: measuring the clocks of $<"
	@$(FLOW_ENV) CORE_PERIOD=1250 CLOCK_DB=$< $(PNR) -exit scripts/clock_report.tcl > $(ECO_DIR)/clock_report.log 2>&1; \
	    status=$$?; grep -E '^(clock_report|Error)' $(ECO_DIR)/clock_report.log; test $$status -eq 0

eco-vt-share: $(ECO_FINAL).odb
	@echo "eco: counting the SLVT cells of $<"
	@$(FLOW_ENV) VT_DB=$< $(PNR) -exit scripts/vt_share.tcl > $(ECO_DIR)/vt_share.log 2>&1; \
	    status=$$?; grep -E '^(vt_share|Error)' $(ECO_DIR)/vt_share.log; test $$status -eq 0

# Spare cells of the revision, which the rounds must leave in reach
eco-spare-report: $(ECO_FINAL).odb
	@$(MAKE) --no-print-directory spare-report SPARE_DB=$< SPARE_LOG=$(ECO_DIR)/spare_report.log

eco-spare-timing: $(ECO_FINAL).odb
	@$(MAKE) --no-print-directory spare-timing SPARE_DB=$< SPARE_TIMING_LOG=$(ECO_DIR)/spare_timing.log

# Bad rounds that the count must refuse, each with the line that it must fail on
ECO_CASE_DIR := $(ECO_DIR)/cases

define expect_count_failure
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-count ECO_COUNT_BASE=$(ECO_CASE_DIR)/base.def \
	    ECO_COUNT_DEF=$(ECO_CASE_DIR)/$(1).def ECO_COUNT_LOG=$(ECO_CASE_DIR)/$(1).log; then \
	    echo "eco count: passed the bad round $(1)"; exit 1; \
	fi
	@grep -q '^eco_count: FAIL, $(2)' $(ECO_CASE_DIR)/$(1).log \
	    || { echo "eco count: $(1) failed for another reason, see $(ECO_CASE_DIR)/$(1).log"; exit 1; }
	@echo "eco count: failed on $(1) as it should"
endef

eco-count-case:
	tclsh tests/cases/eco_count_defs.tcl $(ECO_CASE_DIR)
	$(call expect_count_failure,over_budget,4 changed instances)
	$(call expect_count_failure,bad_line,line 15 of)

# Lists that touch the clock tree, which the round must refuse
define expect_round_failure
	@echo "eco round: applying the bad list $(1)"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-round1 ECO_DIR=$(ECO_CASE_DIR)/$(1) \
	    ECO_CHANGES=tests/cases/eco_$(1)_changes.tcl > /dev/null; then \
	    echo "eco round: applied the bad list $(1)"; exit 1; \
	fi
	@grep '^ECO: stop, ' $(ECO_CASE_DIR)/$(1)/round1.log \
	    || { echo "eco round: $(1) failed for another reason, see $(ECO_CASE_DIR)/$(1)/round1.log"; exit 1; }
	@echo "eco round: refused $(1) as it should"
endef

eco-round-case:
	$(call expect_round_failure,clock_cell)
	$(call expect_round_failure,clock_net)

# Equivalence of each round's netlist with the frozen RTL
eco-equiv: $(EQUIV_DIR)/eco_round1/PASS

$(EQUIV_DIR)/eco_round1/PASS: $(ECO_DIR)/round1.v $(SYNTH_NETLIST) $(EQUIV_DIR)/reference.v $(EQUIV_JOB_FILES)
	$(call equiv_job,eco_round1,$(ECO_DIR)/round1.v)
