# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 2
HANDOFF_CORNERS := ss ff
HANDOFF_SDC_VIEWS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),aulla_ccs_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := aulla_ccs.gds aulla_ccs.lef aulla_ccs_ss.lib aulla_ccs_ff.lib aulla_ccs.v aulla_ccs_ss.spef \
    aulla_ccs_ff.spef $(HANDOFF_SDC_VIEWS) aulla_ccs.pins aulla_ccs.chains
HANDOFF_INPUTS := flow/handoff.tcl flow/settings.tcl $(FLOW_TIMED) $(FLOW_SHIFT_SDC) $(FLOW_DIR)/aulla_ccs.pins \
    $(FLOW_DIR)/aulla_ccs.chains scripts/write_handoff_sdc.tcl scripts/check_handoff_sdc.tcl scripts/handoff_chains.py \
    tests/scan_chains.py
STA := sta

# Base revision, from the layout flow
HANDOFF_BASE_DB := $(FLOW_DIR)/9_final.odb
HANDOFF_BASE_DEF := $(FINAL_DEF)
HANDOFF_BASE_NETLIST := $(FINAL_NETLIST)
HANDOFF_BASE_GDS := $(FINAL_GDS)
HANDOFF_BASE_PERIOD := 1300

# 800 MHz revision, from the timing ECO
HANDOFF_800_DB := build/eco/final.odb
HANDOFF_800_DEF := build/eco/final.def
HANDOFF_800_NETLIST := build/eco/final.v
HANDOFF_800_GDS := build/eco/final.gds
HANDOFF_800_PERIOD := 1250

.PHONY: handoff handoff-base handoff-800 handoff-sdc-case handoff-chains-case

handoff: handoff-base handoff-800
handoff-base: $(addprefix $(HANDOFF_DIR)/base/,$(HANDOFF_VIEWS))
handoff-800: $(addprefix $(HANDOFF_DIR)/800/,$(HANDOFF_VIEWS))

# First value of a table of the clk pin in a timing model: Liberty file, timing type
clock_figure = awk -v type="$(2)" '/pin\("clk"\)/ {inside = 1} inside && $$0 ~ "timing_type : " type ";" {found = 1} \
    found && /values/ {gsub(/[^0-9.,-]/, ""); split($$0, value, ","); print value[1]; exit}' $(1)

# Pin names of a view, one a line and sorted: LEF or Liberty file
lef_pins = awk '$$1 == "PIN" && $$2 != "VDD" && $$2 != "VSS" {print $$2}' $(1) | sort
liberty_pins = grep -oE '^ *pin\("[^"]+"\)' $(1) | sed -E 's/^ *pin\("(.*)"\)$$/\1/' | sort

# Write the views of one revision: folder, database, netlist, GDS, core period in ps, DEF, revision
# The models are written from the block's functional SDC with its period set, less set_driving_cell, because the
# model would count the driving cell into every arc. Two more sessions of each corner measure the clock arrivals of
# functional and of shift mode from the block's own constraints, which the delivered SDC files of that corner and
# mode carry as numbers.
define write_views
	@echo "handoff: writing the views of $(2) into $(1)"
	@mkdir -p $(1)/run
	rm -f $(addprefix $(1)/,$(HANDOFF_VIEWS)) $(1)/run/clock_arrival*.txt
	cp $(4) $(1)/aulla_ccs.gds
	cp $(3) $(1)/aulla_ccs.v
	cp $(FLOW_DIR)/aulla_ccs.pins $(1)/aulla_ccs.pins
	sed '1a set ::core_period $(5)' $(FLOW_SDC) | grep -v '^set_driving_cell' > $(1)/run/model_func.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $$corner session started"; start=$$SECONDS; \
	    PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DIR=$(FLOW_DIR) THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$$corner \
	        HANDOFF_DB=$(2) HANDOFF_SDC=$(1)/run/model_func.sdc HANDOFF_OUT=$(1) \
	        $(PNR) -exit flow/handoff.tcl > $(1)/run/$$corner.log 2>&1 \
	        || { tail -20 $(1)/run/$$corner.log; echo "handoff: $$corner session failed, see $(1)/run/$$corner.log"; exit 1; }; \
	    grep -E '^Handoff: ' $(1)/run/$$corner.log; \
	    for mode in func shift; do \
	        sdc=$$([ $$mode = func ] && echo $(FLOW_SDC) || echo $(FLOW_SHIFT_SDC)); \
	        PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DIR=$(FLOW_DIR) THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$$corner \
	            HANDOFF_MODE=$$mode HANDOFF_DB=$(2) HANDOFF_SDC=$$sdc HANDOFF_PERIOD=$(5) HANDOFF_OUT=$(1) \
	            $(PNR) -exit flow/handoff.tcl > $(1)/run/$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(1)/run/$${mode}_$$corner.log; echo "handoff: $$corner $$mode session failed"; exit 1; }; \
	        grep -E '^Handoff: ' $(1)/run/$${mode}_$$corner.log; \
	    done; \
	    echo "handoff: $$corner sessions done in $$((SECONDS - start)) s"; \
	done
	@digest=$$(md5sum < $(6) | cut -c1-32); for corner in $(HANDOFF_CORNERS); do \
	    echo "measured in functional mode by the $${corner^^} func session of make handoff ($(1)/run/func_$$corner.log) on $(2)," \
	        "DEF md5 $$digest, with the parasitics of aulla_ccs_$$corner.spef" >> $(1)/run/clock_arrival_$$corner.txt; \
	    echo "measured in shift mode by the $${corner^^} shift session of make handoff ($(1)/run/shift_$$corner.log)" \
	        "on $(2), DEF md5 $$digest, with the parasitics of aulla_ccs_$$corner.spef" \
	        >> $(1)/run/clock_arrival_shift_$$corner.txt; \
	    tclsh scripts/write_handoff_sdc.tcl $(FLOW_SDC) $(3) $(1)/run/clock_arrival_$$corner.txt "$(7)" $$corner $(5) \
	        $(1)/aulla_ccs_func_$$corner.sdc || exit 1; \
	    tclsh scripts/write_handoff_sdc.tcl $(FLOW_SHIFT_SDC) $(3) $(1)/run/clock_arrival_shift_$$corner.txt "$(7)" $$corner $(5) \
	        $(1)/aulla_ccs_shift_$$corner.sdc || exit 1; \
	done
	python3 scripts/handoff_chains.py write $(FLOW_DIR)/aulla_ccs.chains $(1)/aulla_ccs.chains
	$(call check_views,$(1),$(5))
endef

# Read SDC files with the block's netlist and the kit's views of one corner only: log, netlist, SDC files, corner
define check_sdc
PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DIR=$(FLOW_DIR) CHECK_NETLIST=$(2) CHECK_SDC="$(3)" CHECK_CORNER=$(4) \
	    $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_sdc.tcl > $(1) 2>&1; \
	    status=$$?; grep -E '^(check_handoff_sdc|Error)' $(1); test $$status -eq 0 && grep -q '^check_handoff_sdc: passed' $(1)
endef

# Check the views of one revision: folder, core period in ps
define check_views
	@echo "handoff: checking the views in $(1)"
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $(1)/$$view || { echo "handoff: $(1)/$$view is missing or empty"; exit 1; }; \
	    echo "handoff: $$(stat -c %s $(1)/$$view) bytes in $$view"; \
	done

	@# Ports of the pin order against the abstract and both models
	@awk '!/^#/ {print $$3}' $(1)/aulla_ccs.pins | sort > $(1)/run/ports.txt
	@test -s $(1)/run/ports.txt || { echo "handoff: no ports in $(1)/aulla_ccs.pins"; exit 1; }
	@$(call lef_pins,$(1)/aulla_ccs.lef) | cmp -s - $(1)/run/ports.txt \
	    || { echo "handoff: the pins of aulla_ccs.lef differ from the pin order"; exit 1; }
	@grep -q '^  PIN VDD' $(1)/aulla_ccs.lef && grep -q '^  PIN VSS' $(1)/aulla_ccs.lef \
	    && grep -q '^  OBS' $(1)/aulla_ccs.lef || { echo "handoff: aulla_ccs.lef lacks supply pins or obstructions"; exit 1; }
	@for corner in ss ff; do \
	    $(call liberty_pins,$(1)/aulla_ccs_$$corner.lib) | cmp -s - $(1)/run/ports.txt \
	        || { echo "handoff: the pins of aulla_ccs_$$corner.lib differ from the pin order"; exit 1; }; \
	    grep -A3 'pin("clk")' $(1)/aulla_ccs_$$corner.lib | grep -q 'clock : true' \
	        || { echo "handoff: aulla_ccs_$$corner.lib has no clock pin clk"; exit 1; }; \
	done
	@echo "handoff: $$(wc -l < $(1)/run/ports.txt) ports in the pin order, the abstract and both models"

	@# Fast model ahead of the slow one
	@for figure in minimum_period max_clock_tree_path; do \
	    slow=$$($(call clock_figure,$(1)/aulla_ccs_ss.lib,$$figure)); \
	    fast=$$($(call clock_figure,$(1)/aulla_ccs_ff.lib,$$figure)); \
	    echo "handoff: clk $$figure $$slow ps at SS, $$fast ps at FF"; \
	    awk -v slow="$$slow" -v fast="$$fast" 'BEGIN {exit !(slow != "" && fast != "" && fast + 0 < slow + 0)}' \
	        || { echo "handoff: the FF model is not faster than the SS model"; exit 1; }; \
	done

	@# Parasitics of both corners, from the kit's one set of rules
	@slow=$$(grep -c '^\*D_NET' $(1)/aulla_ccs_ss.spef); fast=$$(grep -c '^\*D_NET' $(1)/aulla_ccs_ff.spef); \
	    echo "handoff: $$slow nets in the SS parasitics, $$fast in the FF"; \
	    test "$$slow" -gt 0 && test "$$slow" -eq "$$fast" || { echo "handoff: the parasitics do not cover the same nets"; exit 1; }; \
	    totals=$$(diff <(grep '^\*D_NET' $(1)/aulla_ccs_ss.spef) <(grep '^\*D_NET' $(1)/aulla_ccs_ff.spef) | grep -c '^<'); \
	    echo "handoff: $$totals net totals differ between the SS and FF parasitics"

	@# Constraints of each corner, read alone with the block's own views of that corner
	@for corner in $(HANDOFF_CORNERS); do \
	    grep -qxF 'create_clock -name clk -period $(2) [get_ports clk]' $(1)/aulla_ccs_func_$$corner.sdc \
	        || { echo "handoff: aulla_ccs_func_$$corner.sdc does not set the period $(2)"; exit 1; }; \
	done
	@! grep -q 'set_driving_cell' $(1)/run/model_func.sdc \
	    || { echo "handoff: the models' SDC still sets a driving cell"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	    $(call check_sdc,$(1)/run/sdc_check_$$corner.log,$(1)/aulla_ccs.v,$(1)/aulla_ccs_func_$$corner.sdc \
	        $(1)/aulla_ccs_shift_$$corner.sdc,$$corner) || exit 1; \
	done

	@# Scan chain order against the chains traced in the netlist
	python3 scripts/handoff_chains.py check $(1)/aulla_ccs.chains $(1)/aulla_ccs.v
	@echo "handoff: views in $(1) passed"
endef

$(addprefix $(HANDOFF_DIR)/base/,$(HANDOFF_VIEWS)) &: $(HANDOFF_BASE_DB) $(HANDOFF_BASE_DEF) $(HANDOFF_BASE_NETLIST) \
    $(HANDOFF_BASE_GDS) $(HANDOFF_INPUTS)
	$(call write_views,$(HANDOFF_DIR)/base,$(HANDOFF_BASE_DB),$(HANDOFF_BASE_NETLIST),$(HANDOFF_BASE_GDS),$(HANDOFF_BASE_PERIOD),\
	    $(HANDOFF_BASE_DEF),base)

$(addprefix $(HANDOFF_DIR)/800/,$(HANDOFF_VIEWS)) &: $(HANDOFF_800_DB) $(HANDOFF_800_DEF) $(HANDOFF_800_NETLIST) \
    $(HANDOFF_800_GDS) $(HANDOFF_INPUTS)
	$(call write_views,$(HANDOFF_DIR)/800,$(HANDOFF_800_DB),$(HANDOFF_800_NETLIST),$(HANDOFF_800_GDS),$(HANDOFF_800_PERIOD),\
	    $(HANDOFF_800_DEF),800 MHz)

# Bad hand-off files that the checks must refuse, each with the message that it must fail on
HANDOFF_CASE_DIR := $(HANDOFF_DIR)/cases

# Expect the SDC check to fail: case, message, corner of the views
define expect_sdc_failure
if $(call check_sdc,$(HANDOFF_CASE_DIR)/$(1).log,$(HANDOFF_DIR)/base/aulla_ccs.v,$(HANDOFF_CASE_DIR)/$(1).sdc,$(3)); then \
	    echo "handoff: the SDC check passed the bad file $(1).sdc"; exit 1; \
	fi; \
	grep -q '^check_handoff_sdc: FAIL, $(2)' $(HANDOFF_CASE_DIR)/$(1).log \
	    || { echo "handoff: $(1).sdc failed for another reason, see $(HANDOFF_CASE_DIR)/$(1).log"; exit 1; }; \
	echo "handoff: the SDC check failed on $(1).sdc as it should"
endef

# The functional SDC as the hand-off delivered it first, an SS file without its title, the FF file read with the SS
# views, and each delivered file with a sourced helper, a warning and an unfinished last command
handoff-sdc-case: $(addprefix $(HANDOFF_DIR)/base/,$(HANDOFF_SDC_VIEWS) aulla_ccs.v)
	@mkdir -p $(HANDOFF_CASE_DIR)
	sed '1s/$$/, SS corner/; 1a set ::core_period 1300' $(FLOW_SDC) > $(HANDOFF_CASE_DIR)/copied.sdc
	sed 1d $(HANDOFF_DIR)/base/aulla_ccs_func_ss.sdc > $(HANDOFF_CASE_DIR)/untitled.sdc
	cp $(HANDOFF_DIR)/base/aulla_ccs_func_ff.sdc $(HANDOFF_CASE_DIR)/wrong_corner.sdc
	@$(call expect_sdc_failure,copied,line 2 of .* is not a plain SDC command: set ::core_period 1300,ss)
	@$(call expect_sdc_failure,untitled,the title line of .* names no corner,ss)
	@$(call expect_sdc_failure,wrong_corner,.* is written for FF but read with the SS views,ss)
	@for view in $(HANDOFF_SDC_VIEWS); do \
	    name=$${view%.sdc}; corner=$${name##*_}; \
	    echo "handoff: making the bad cases of $$view"; \
	    { cat $(HANDOFF_DIR)/base/$$view; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_CASE_DIR)/$${name}_sourced.sdc; \
	    { cat $(HANDOFF_DIR)/base/$$view; echo 'set_load 10 [get_ports cpl_busy]'; } > $(HANDOFF_CASE_DIR)/$${name}_unknown_port.sdc; \
	    { cat $(HANDOFF_DIR)/base/$$view; echo 'set_load 10 [get_ports {cpl_valid'; } > $(HANDOFF_CASE_DIR)/$${name}_unfinished.sdc; \
	    $(call expect_sdc_failure,$${name}_sourced,line [0-9]* of .* is not a plain SDC command: source /opt/signoff/sdc.tcl,$$corner); \
	    $(call expect_sdc_failure,$${name}_unknown_port,line [0-9]* of .*: Warning,$$corner); \
	    $(call expect_sdc_failure,$${name}_unfinished,.* ends inside the command of line,$$corner); \
	done

# Expect the chain check to fail: case, message
define expect_chains_failure
	@if python3 scripts/handoff_chains.py check $(HANDOFF_CASE_DIR)/$(1).chains $(HANDOFF_DIR)/base/aulla_ccs.v \
	    > $(HANDOFF_CASE_DIR)/$(1).log 2>&1; then \
	    echo "handoff: the chain check passed the bad order $(1).chains"; exit 1; \
	fi
	@cat $(HANDOFF_CASE_DIR)/$(1).log
	@grep -q '^handoff chains: FAIL, $(2)' $(HANDOFF_CASE_DIR)/$(1).log \
	    || { echo "handoff: $(1).chains failed for another reason, see $(HANDOFF_CASE_DIR)/$(1).log"; exit 1; }
	@echo "handoff: the chain check failed on $(1).chains as it should"
endef

# Two stages of chain 3 swapped, chain 5 one stage short, and stage 0 of chain 15 said not to invert
handoff-chains-case: $(HANDOFF_DIR)/base/aulla_ccs.chains $(HANDOFF_DIR)/base/aulla_ccs.v
	@mkdir -p $(HANDOFF_CASE_DIR)
	awk '$$1 == 3 && $$2 == 10 {held = $$3; next} $$1 == 3 && $$2 == 11 {print "3 10", $$3, $$4, $$5; print "3 11", held, $$4, $$5; next} \
	    {print}' $< > $(HANDOFF_CASE_DIR)/swapped.chains
	awk '$$1 == "chain" && $$2 == 5 {$$6 = $$6 - 1; last = $$6} $$1 == 5 && $$2 == last {next} {print}' $< \
	    > $(HANDOFF_CASE_DIR)/short.chains
	awk '$$1 == 15 && $$2 == 0 {$$5 = "non-inverting"} {print}' $< > $(HANDOFF_CASE_DIR)/polarity.chains
	$(call expect_chains_failure,swapped,chain 3 stage 10 is)
	$(call expect_chains_failure,short,chain 5 has [0-9]* stages in the order)
	$(call expect_chains_failure,polarity,chain 15 stage 0 is)

# Port slacks under the block's constraints and under the hand-off files, on the same database and parasitics
HANDOFF_SLACK_DIR := $(HANDOFF_DIR)/slacks

.PHONY: handoff-slacks handoff-slacks-case

# Time one SDC in a session of its own: log, database, parasitics, corner, period, SDC
define time_ports
PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DIR=$(FLOW_DIR) THREADS=$(HANDOFF_THREADS) SLACKS_DB=$(2) SLACKS_SPEF=$(3) \
	    SLACKS_CORNER=$(4) SLACKS_PERIOD=$(5) SLACKS_SDC=$(6) $(PNR) -exit scripts/handoff_slacks.tcl > $(1) 2>&1 \
	    || { tail -20 $(1); echo "handoff: slack session failed, see $(1)"; exit 1; }
endef

# Compare the worst slacks of each port group: label, block's log, hand-off log
# A hand-off slack above the block's fails, because the top would then pass a path that the block misses. The
# 0.02 ps allow for the arrivals written to 0.01 ps.
define compare_slacks
awk -v label="$(1)" '$$1 == "handoff" && $$2 == "slacks:" {slacks[FILENAME == ARGV[1] ? "block" : "handoff", $$3] = $$4 " " $$5} \
	    END {count = split("clk_in clk_out pclk_in pclk_out", groups, " "); \
	        for (group = 1; group <= count; group++) { \
	            split(slacks["block", groups[group]], block, " "); split(slacks["handoff", groups[group]], handoff, " "); \
	            for (check = 1; check <= 2; check++) { \
	                if (block[check] == "" || handoff[check] == "") {print "handoff slacks: no slack of " groups[group]; failed = 1; continue} \
	                over = handoff[check] - block[check] > 0.02; failed = failed || over; \
	                printf "handoff slacks: %s %-8s %-5s block %9s ps, hand-off %9s ps, %+7.2f ps%s\n", label, groups[group], \
	                    check == 1 ? "setup" : "hold", block[check], handoff[check], handoff[check] - block[check], over ? ", FAIL" : ""}} \
	        exit failed}' $(2) $(3)
endef

# Compare one revision at both corners and in both modes: folder, database, period, name
define revision_slacks
	@mkdir -p $(HANDOFF_SLACK_DIR)
	@for corner in $(HANDOFF_CORNERS); do for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(FLOW_SDC) || echo $(FLOW_SHIFT_SDC)); \
	    log=$(HANDOFF_SLACK_DIR)/$(4)_$${mode}_$$corner; \
	    echo "handoff: timing $(4) in $$mode mode at $${corner^^}"; \
	    $(call time_ports,$$log.block.log,$(2),$(1)/aulla_ccs_$$corner.spef,$$corner,$(3),$$sdc); \
	    $(call time_ports,$$log.handoff.log,$(2),$(1)/aulla_ccs_$$corner.spef,$$corner,$(3),$(1)/aulla_ccs_$${mode}_$$corner.sdc); \
	    $(call compare_slacks,$(4) $$mode $${corner^^},$$log.block.log,$$log.handoff.log) || exit 1; \
	done; done
endef

handoff-slacks: $(addprefix $(HANDOFF_DIR)/base/,$(HANDOFF_VIEWS)) $(addprefix $(HANDOFF_DIR)/800/,$(HANDOFF_VIEWS))
	$(call revision_slacks,$(HANDOFF_DIR)/base,$(HANDOFF_BASE_DB),$(HANDOFF_BASE_PERIOD),base)
	$(call revision_slacks,$(HANDOFF_DIR)/800,$(HANDOFF_800_DB),$(HANDOFF_800_PERIOD),800)
	@echo "handoff: no hand-off port slack above the block's"

# The base's SS functional file timed at FF, whose input hold must come out above the block's
handoff-slacks-case: FAST_SPEF := $(HANDOFF_DIR)/base/aulla_ccs_ff.spef
handoff-slacks-case: $(HANDOFF_DIR)/base/aulla_ccs_func_ss.sdc $(addprefix $(HANDOFF_DIR)/base/,$(HANDOFF_VIEWS))
	@mkdir -p $(HANDOFF_CASE_DIR)
	@$(call time_ports,$(HANDOFF_CASE_DIR)/slacks.block.log,$(HANDOFF_BASE_DB),$(FAST_SPEF),ff,$(HANDOFF_BASE_PERIOD),$(FLOW_SDC))
	@$(call time_ports,$(HANDOFF_CASE_DIR)/slacks.handoff.log,$(HANDOFF_BASE_DB),$(FAST_SPEF),ff,$(HANDOFF_BASE_PERIOD),$<)
	@if $(call compare_slacks,base func SS file at FF,$(HANDOFF_CASE_DIR)/slacks.block.log,$(HANDOFF_CASE_DIR)/slacks.handoff.log); then \
	    echo "handoff: the slack comparison passed the SS file at FF"; exit 1; \
	fi
	@echo "handoff: the slack comparison failed on the SS file at FF as it should"
