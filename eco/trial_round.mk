# Metal-only round of the functional ECO trial

# The trial starts from the 800 MHz revision. make trial-generate writes the committed change list from the
# patched copy's netlist and the revision's spare gates, and make trial-layout applies it. As with the timing
# ECO, nothing that make trial-layout builds depends on the generator.
TRIAL_START := $(ECO_FINAL)
TRIAL_CHANGES := eco/trial_changes.tcl
TRIAL_FINAL := $(TRIAL_DIR)/final
TRIAL_PLACES := $(TRIAL_DIR)/places.tsv
TRIAL_LIBS := $(call slow_libs,RVT LVT SLVT) $(MACRO_LIBS)
TRIAL_HOLD := scan_en=0 test_mode=0
TRIAL_ENV = $(FLOW_ENV) TRIAL_DIR=$(TRIAL_DIR) TRIAL_START=$(TRIAL_START).odb

.PHONY: trial-synth trial-places trial-generate trial-layout trial-gds trial-wires trial-equiv trial-layout-case

# Patched copy's netlist
# The copy is synthesized as the frozen RTL is, so the changed registers keep their names and polarity.
$(COPY_SYNTH_DIR)/inputs.txt: $(TRIAL_DIR)/source.done

trial-synth: $(COPY_NETLIST)

# Spare cells and cell places of the revision
$(TRIAL_PLACES): $(TRIAL_START).odb eco/trial_spares.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@$(TRIAL_ENV) TRIAL_PLACES=$@ $(PNR) -exit eco/trial_spares.tcl > $(TRIAL_DIR)/places.log 2>&1 \
	    || { tail -20 $(TRIAL_DIR)/places.log; echo "trial: listing spares failed, see $(TRIAL_DIR)/places.log"; exit 1; }
	@grep -E '^Spares: ' $(TRIAL_DIR)/places.log

trial-places: $(TRIAL_PLACES)

# Change list from the patched copy's netlist against the revision
trial-generate: $(COPY_NETLIST) $(TRIAL_START).v $(TRIAL_START).def $(TRIAL_PLACES)
	@echo "trial: generating $(TRIAL_CHANGES) from $(COPY_NETLIST) against $(TRIAL_START).v"
	@start=$$SECONDS; python3 eco/trial_generate.py --start $(TRIAL_START).v --start-def $(TRIAL_START).def \
	    --new $(COPY_NETLIST) --places $(TRIAL_PLACES) --libs $(TRIAL_LIBS) --hold $(TRIAL_HOLD) \
	    --removed-ports $(EQUIV_REMOVED_PORTS) --changes $(TRIAL_CHANGES) --report $(TRIAL_DIR)/generate.rpt \
	    > $(TRIAL_DIR)/generate.log 2>&1; status=$$?; grep -E '^Trial: ' $(TRIAL_DIR)/generate.log; \
	    if [ $$status -ne 0 ]; then tail -5 $(TRIAL_DIR)/generate.log; echo "trial: generation failed"; exit 1; fi; \
	    echo "trial: generation done in $$((SECONDS - start)) s"

# Layout of the trial, from the revision's database and the committed list
$(TRIAL_DIR)/layout.inputs: $(TRIAL_START).odb $(TRIAL_CHANGES) eco/trial.tcl $(FLOW_COMMON) $(FLOW_MODES) FORCE
	@mkdir -p $(@D)
	@$(call update_list,$@,"$$($(PNR) -version)" $(TOOL_THREADS) $$(md5sum $(filter-out FORCE,$^)))

$(TRIAL_FINAL).odb $(TRIAL_FINAL).def $(TRIAL_FINAL).v &: $(TRIAL_DIR)/layout.inputs
	@echo "trial: applying $(TRIAL_CHANGES) to $(TRIAL_START).odb"
	@start=$$SECONDS; $(TRIAL_ENV) TRIAL_CHANGES=$(TRIAL_CHANGES) $(PNR) -exit eco/trial.tcl > $(TRIAL_DIR)/layout.log 2>&1 \
	    || { grep -E '^Trial: ' $(TRIAL_DIR)/layout.log; tail -20 $(TRIAL_DIR)/layout.log; \
	         echo "trial: layout failed, see $(TRIAL_DIR)/layout.log"; exit 1; }; \
	    grep -E '^Trial: ' $(TRIAL_DIR)/layout.log; cat $(TRIAL_DIR)/pins.rpt; \
	    echo "trial: layout done in $$((SECONDS - start)) s"

trial-layout: $(TRIAL_FINAL).gds trial-wires

# GDS, merged as for the base
trial-gds: $(TRIAL_FINAL).gds

$(TRIAL_FINAL).gds: $(TRIAL_FINAL).def flow/gds.py
	@echo "trial: merging $@"
	@start=$$SECONDS; PLATFORM_DIR=$(FLOW_PLATFORM) $(PYTHON_EXE) flow/gds.py $< $@ > $(TRIAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(TRIAL_DIR)/gds.log; echo "trial: GDS merge failed, see $(TRIAL_DIR)/gds.log"; exit 1; }; \
	    grep -E '^GDS: ' $(TRIAL_DIR)/gds.log; echo "trial: GDS done in $$((SECONDS - start)) s"

# Wires that differ from the revision's, against the nets that the list names
trial-wires: $(TRIAL_FINAL).def $(TRIAL_START).def $(TRIAL_CHANGES)
	@python3 eco/trial_wires.py $(TRIAL_START).def $(TRIAL_FINAL).def $(TRIAL_CHANGES) | tee $(TRIAL_DIR)/wires.log

# Equivalence of the trial's netlist with the patched RTL
trial-equiv: $(EQUIV_DIR)/trial/PASS

$(EQUIV_DIR)/trial/PASS: $(TRIAL_FINAL).v $(COPY_SYNTH_DIR)/reference.v $(EQUIV_JOB_FILES)
	$(call equiv_job,trial,$(TRIAL_FINAL).v,$(COPY_SYNTH_DIR))

# A list that resizes a cell and touches the clock, which the layout must refuse
TRIAL_CASE_DIR := $(TRIAL_DIR)/case

trial-layout-case: $(TRIAL_START).odb
	@mkdir -p $(TRIAL_CASE_DIR)
	@echo "trial: applying the bad list tests/cases/trial_bad_changes.tcl"
	@if $(FLOW_ENV) TRIAL_DIR=$(TRIAL_CASE_DIR) TRIAL_START=$(TRIAL_START).odb \
	    TRIAL_CHANGES=tests/cases/trial_bad_changes.tcl $(PNR) -exit eco/trial.tcl > $(TRIAL_CASE_DIR)/layout.log 2>&1; then \
	    echo "trial: applied the bad list"; exit 1; \
	fi
	@grep -E '^Trial: (refused|stop)' $(TRIAL_CASE_DIR)/layout.log
	@grep -q '^Trial: stop, the list has' $(TRIAL_CASE_DIR)/layout.log \
	    || { echo "trial: the bad list failed for another reason, see $(TRIAL_CASE_DIR)/layout.log"; exit 1; }
	@echo "trial: refused the bad list as it should"

# DRC coverage of the trial's GDS
DRC_TRIAL_DRAWS ?= build/signoff/aulla_ccs_trial $(sort $(wildcard build/drctrial-n*))

.PHONY: drc-coverage-trial trial-windows trial-spare-windows

drc-coverage-trial:
	$(PYTHON_EXE) scripts/drc_windows.py --title "DRC window coverage of the functional ECO trial's GDS" \
	    --table runs/drc_coverage_trial.txt $(DRC_TRIAL_DRAWS)

# Windows that the trial changed, and windows with spare cells, on the trial's GDS
trial-windows:
	@$(MAKE) --no-print-directory eco-windows ECO_WINDOWS_BASE=$(ECO_FINAL).def ECO_WINDOWS_DEF=$(TRIAL_FINAL).def \
	    ECO_WINDOWS_DRAWS="$(DRC_TRIAL_DRAWS)" ECO_WINDOWS_LOG=$(TRIAL_DIR)/windows.log

trial-spare-windows:
	@$(MAKE) --no-print-directory spare-windows SPARE_WINDOWS_DEF=$(TRIAL_FINAL).def \
	    SPARE_WINDOWS_DRAWS="$(DRC_TRIAL_DRAWS)" SPARE_WINDOWS_LOG=$(TRIAL_DIR)/spare_windows.log
