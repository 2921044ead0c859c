# Layout stages

OPENROAD ?= openroad

FLOW_DIR := build/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_SDC := constraints/aulla_ccs_func.sdc
FLOW_SHIFT_SDC := constraints/aulla_ccs_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl
FLOW_TIMED := $(FLOW_SDC) /opt/signoff/sdc.tcl
FLOW_MODES := $(FLOW_TIMED) $(FLOW_SHIFT_SDC) flow/corners.tcl
FLOW_LIMITS := signoff/aulla_ccs.limits.toml
PLACED_NETLIST := $(FLOW_DIR)/6_place.v
PLACED_DEF := $(FLOW_DIR)/6_place.def
FINAL_NETLIST := $(FLOW_DIR)/9_final.v
FINAL_DEF := $(FLOW_DIR)/9_final.def
FINAL_GDS := $(FLOW_DIR)/9_final.gds
ROUTE_THREADS := 8
FLOW_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC) \
    SHIFT_SDC=$(FLOW_SHIFT_SDC) THREADS=$(TOOL_THREADS) PNR_HOOKS=$(PNR_HOOKS)

.PHONY: floorplan scan-swap power-grid global-place spares scan-stitch place layout-check ci-layout \
    cts route final gds routed clock-report vt-share spare-report spare-report-case spare-timing spare-timing-case

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan-swap: $(FLOW_DIR)/2_scan_swap.odb
power-grid: $(FLOW_DIR)/3_pdn.odb
global-place: $(FLOW_DIR)/4_global_place.odb
spares: $(FLOW_DIR)/4_spares.odb
scan-stitch: $(FLOW_DIR)/5_scan_stitch.odb
place: $(FLOW_DIR)/6_place.odb
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/8_route.odb
final: $(FINAL_NETLIST)
gds: $(FINAL_GDS)
routed: final gds clock-report vt-share spare-report pictures

# Run one stage script and show its own progress lines: log name, script, settings in its environment
define run_stage
	@mkdir -p $(FLOW_DIR)
	@echo "layout: $(1) started"
	@start=$$SECONDS; $(FLOW_ENV) $(3) $(PNR) -exit flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1).log; echo "layout: $(1) failed, see $(FLOW_DIR)/$(1).log"; exit 1; }; \
	    grep -E '^[A-Z][a-z]+( [a-z]+)*: ' $(FLOW_DIR)/$(1).log; \
	    echo "layout: $(1) done in $$((SECONDS - start)) s"
endef

# Stage inputs
# A stage runs again when the content of an input or the router's version changes, because its list of input
# sums is rewritten only then. A database written again with the same content stops the rebuild there.
$(FLOW_DIR)/1_floorplan.inputs: $(SYNTH_NETLIST) flow/floorplan.tcl
$(FLOW_DIR)/2_scan_swap.inputs: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl
$(FLOW_DIR)/3_pdn.inputs: $(FLOW_DIR)/2_scan_swap.odb flow/pdn.tcl
$(FLOW_DIR)/4_global_place.inputs: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl $(FLOW_TIMED)
$(FLOW_DIR)/4_spares.inputs: $(FLOW_DIR)/4_global_place.odb flow/spares.tcl
$(FLOW_DIR)/5_scan_stitch.inputs: $(FLOW_DIR)/4_spares.odb flow/scan_stitch.tcl
$(FLOW_DIR)/6_place.inputs: $(FLOW_DIR)/5_scan_stitch.odb flow/place.tcl $(FLOW_TIMED)
$(FLOW_DIR)/7_cts.inputs: $(FLOW_DIR)/6_place.odb flow/cts.tcl $(FLOW_MODES) $(PNR_HOOKS)
$(FLOW_DIR)/8_route.inputs: $(FLOW_DIR)/7_cts.odb flow/route.tcl $(FLOW_MODES)
$(FLOW_DIR)/9_final.inputs: $(FLOW_DIR)/8_route.odb flow/finish.tcl

$(FLOW_DIR)/%.inputs: $(FLOW_COMMON) FORCE
	@mkdir -p $(@D)
	@$(call update_list,$@,"$$($(PNR) -version)" $(TOOL_THREADS) $$(md5sum $(filter-out FORCE,$^)))

# Stages
$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/aulla_ccs.pins &: $(FLOW_DIR)/1_floorplan.inputs
	$(call run_stage,1_floorplan,floorplan)

$(FLOW_DIR)/2_scan_swap.odb $(FLOW_DIR)/2_scan_swap.def &: $(FLOW_DIR)/2_scan_swap.inputs
	$(call run_stage,2_scan_swap,scan_swap)

$(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/3_pdn.def &: $(FLOW_DIR)/3_pdn.inputs
	$(call run_stage,3_pdn,pdn)

$(FLOW_DIR)/4_global_place.odb $(FLOW_DIR)/4_global_place.def &: $(FLOW_DIR)/4_global_place.inputs
	$(call run_stage,4_global_place,global_place)

$(FLOW_DIR)/4_spares.odb $(FLOW_DIR)/4_spares.def &: $(FLOW_DIR)/4_spares.inputs
	$(call run_stage,4_spares,spares)

$(FLOW_DIR)/5_scan_stitch.odb $(FLOW_DIR)/5_scan_stitch.def $(FLOW_DIR)/5_scan_stitch.v \
    $(FLOW_DIR)/aulla_ccs.chains &: $(FLOW_DIR)/5_scan_stitch.inputs
	$(call run_stage,5_scan_stitch,scan_stitch)

$(FLOW_DIR)/6_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_DIR)/6_place.inputs
	$(call run_stage,6_place,place)

$(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/7_cts.def &: $(FLOW_DIR)/7_cts.inputs
	$(call run_stage,7_cts,cts)

# Detailed routing takes most of the flow's time, so it gets the whole thread budget of a layout job.
$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/8_route.def &: $(FLOW_DIR)/8_route.inputs
	$(call run_stage,8_route,route,THREADS=$(ROUTE_THREADS))

$(FLOW_DIR)/9_final.odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(FLOW_DIR)/9_final.inputs
	$(call run_stage,9_final,finish)

# GDS, merged by KLayout from the final DEF and the kit's cell layouts
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	@echo "layout: merging $@"
	@start=$$SECONDS; PLATFORM_DIR=$(FLOW_PLATFORM) $(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ > $(FLOW_DIR)/9_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/9_gds.log; echo "layout: GDS merge failed, see $(FLOW_DIR)/9_gds.log"; exit 1; }; \
	    grep -E '^GDS: ' $(FLOW_DIR)/9_gds.log; echo "layout: GDS done in $$((SECONDS - start)) s"

# Clock insertion and skew at SS over flops and macro clock pins, and the SLVT share of the standard cells
clock-report: $(FLOW_DIR)/9_final.odb
	@echo "layout: measuring the clocks of $<"
	@$(FLOW_ENV) CLOCK_DB=$< $(PNR) -exit scripts/clock_report.tcl > $(FLOW_DIR)/clock_report.log 2>&1; \
	    status=$$?; grep -E '^(clock_report|Error)' $(FLOW_DIR)/clock_report.log; test $$status -eq 0

vt-share: $(FLOW_DIR)/9_final.odb
	@echo "layout: counting the SLVT cells of $<"
	@$(FLOW_ENV) VT_DB=$< $(PNR) -exit scripts/vt_share.tcl > $(FLOW_DIR)/vt_share.log 2>&1; \
	    status=$$?; grep -E '^(vt_share|Error)' $(FLOW_DIR)/vt_share.log; test $$status -eq 0

# Spare cells of a layout: their mix, share and keep-outs, and each register's distance to a full set
SPARE_DB = $(FLOW_DIR)/9_final.odb
SPARE_LOG = $(FLOW_DIR)/spare_report.log

spare-report: $(SPARE_DB)
	@echo "layout: measuring the spare cells of $<"
	@$(FLOW_ENV) SPARE_DB=$< $(PNR) -exit scripts/spare_report.tcl > $(SPARE_LOG) 2>&1; \
	    status=$$?; grep -E '^(spare_report|Error)' $(SPARE_LOG); test $$status -eq 0

# A reach of 10 um leaves registers out of reach, which the report must refuse
spare-report-case: $(SPARE_DB)
	@echo "layout: measuring the spare cells of $< at a reach of 10 um"
	@if $(FLOW_ENV) SPARE_DB=$< SPARE_REACH=10 $(PNR) -exit scripts/spare_report.tcl > $(FLOW_DIR)/spare_case.log 2>&1; then \
	    cat $(FLOW_DIR)/spare_case.log; echo "spare report: passed at a reach of 10 um"; exit 1; \
	fi
	@grep -E '^spare_report' $(FLOW_DIR)/spare_case.log | head -4
	@grep -q '^spare_report: FAIL, .* lies .* um from the nearest full set' $(FLOW_DIR)/spare_case.log \
	    || { echo "spare report: failed for another reason, see $(FLOW_DIR)/spare_case.log"; exit 1; }
	@echo "spare report: failed at a reach of 10 um as it should"

# Shift timing of the scan inputs and outputs that spare flops drive. In functional mode their clock gates are
# closed, so there the same endpoints have no clocked start and the check must fail.
SPARE_TIMING_LOG = $(FLOW_DIR)/spare_timing.log

spare-timing: $(SPARE_DB)
	@echo "layout: timing the spare flops' chain neighbours of $< in shift mode"
	@$(FLOW_ENV) SPARE_DB=$< SPARE_MODE=shift SPARE_SDC=$(FLOW_SHIFT_SDC) $(PNR) -exit scripts/spare_timing.tcl \
	    > $(SPARE_TIMING_LOG) 2>&1; status=$$?; grep -E '^(spare_timing|Error)' $(SPARE_TIMING_LOG); test $$status -eq 0

spare-timing-case: $(SPARE_DB)
	@echo "layout: timing the spare flops' chain neighbours of $< in functional mode"
	@if $(FLOW_ENV) SPARE_DB=$< SPARE_MODE=func SPARE_SDC=$(FLOW_SDC) $(PNR) -exit scripts/spare_timing.tcl \
	    > $(FLOW_DIR)/spare_timing_case.log 2>&1; then \
	    echo "spare timing: passed in functional mode"; exit 1; \
	fi
	@grep -q '^spare_timing: FAIL, ' $(FLOW_DIR)/spare_timing_case.log && grep -q 'unconstrained' $(FLOW_DIR)/spare_timing_case.log \
	    || { echo "spare timing: failed for another reason, see $(FLOW_DIR)/spare_timing_case.log"; exit 1; }
	@grep -E '^spare_timing: .*(worst|FAIL)' $(FLOW_DIR)/spare_timing_case.log
	@echo "spare timing: failed in functional mode as it should"

# Floorplan and scan check of a layout: DEF, chain list
define check_floorplan
	@echo "layout: checking floorplan and scan of $(1)"
	@PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST) LIMITS=$(FLOW_LIMITS) \
	    CHECK_DEF=$(1) CHAINS=$(2) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(basename $(1))_check.log 2>&1; status=$$?; grep -E '^(check_floorplan|Error)' $(basename $(1))_check.log; \
	    test $$status -eq 0
endef

layout-check: $(PLACED_DEF) $(FLOW_DIR)/aulla_ccs.chains
	$(call check_floorplan,$(PLACED_DEF),$(FLOW_DIR)/aulla_ccs.chains)

# CI: through global placement and the stitch, then the constraint, macro and supply checks and the floorplan
# check on the stitched layout
ci-layout: $(FLOW_DIR)/5_scan_stitch.odb $(FLOW_DIR)/5_scan_stitch.def $(FLOW_DIR)/aulla_ccs.chains
	@echo "layout: checking constraints, macros and supplies of $(FLOW_DIR)/5_scan_stitch.odb"
	@$(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/5_scan_stitch.odb $(PNR) -exit flow/ci_checks.tcl > $(FLOW_DIR)/ci_checks.log 2>&1; \
	    status=$$?; grep -E '^Layout check|^Error' $(FLOW_DIR)/ci_checks.log; test $$status -eq 0
	$(call check_floorplan,$(FLOW_DIR)/5_scan_stitch.def,$(FLOW_DIR)/aulla_ccs.chains)
