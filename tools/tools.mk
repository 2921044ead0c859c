# Team tools and their options

SYNTH := gatesyn
PNR := laypnr
PNR_HOOKS := tools/pnr_hooks.tcl
SIM := poppy
EQUIV := eqcheck
TOOL_THREADS := 4

# Slow-corner views
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28
slow_libs = $(foreach vt,$(1),\
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# Rewrite a list of inputs only when it changes: file, words
update_list = printf '%s\n' $(2) | cmp -s - $(1) || printf '%s\n' $(2) > $(1)

# Stop if the RTL changed after synthesis read it
# The RTL can be edited while a run is in progress, and a reference from newer RTL than the netlist fails the proof.
check_rtl = sha256sum --check --quiet $(SYNTH_DIR)/rtl.sha256 || { echo "RTL changed since synthesis, run make synth"; exit 1; }

# Synthesis
# LVT and RVT only. SLVT is left to timing repair in the layout flow.
SYNTH_LIBS := $(call slow_libs,RVT LVT)
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/aulla_ccs.v
SYNTH_SDC := constraints/aulla_ccs_func.sdc

$(SYNTH_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@$(call update_list,$@,"$$($(SYNTH) --version)" $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_LIBS) $(MACRO_LIBS) $(TOOL_THREADS))

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_DIR)/inputs.txt
	@echo "synthesis: $(words $(RTL_FILES)) RTL files into $@"
	rm -rf $(SYNTH_DIR)/stages
	@sha256sum $(RTL_FILES) > $(SYNTH_DIR)/rtl.sha256
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	    $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@$(check_rtl)
	@grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/results.rpt

# Synthesis of a copy of the RTL, such as a patched one, with the same script, settings and constraints
# The copy's files are listed by the shell when the recipe runs, since make may have read its folder before the
# copy was made. Give COPY_RTL_DIR and COPY_SYNTH_DIR on make's command line for another copy.
COPY_RTL_DIR ?= build/trial/src/rtl
COPY_SYNTH_DIR ?= build/trial/synth
COPY_NETLIST := $(COPY_SYNTH_DIR)/aulla_ccs.v
copy_rtl = $$(find $(COPY_RTL_DIR) -maxdepth 1 \( -name '*.v' -o -name '*.sv' \) | sort)

.PHONY: synth-copy
synth-copy: $(COPY_NETLIST)

$(COPY_SYNTH_DIR)/inputs.txt: FORCE
	@test -d $(COPY_RTL_DIR) || { echo "synthesis: no RTL copy in $(COPY_RTL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@$(call update_list,$@,"$$($(SYNTH) --version)" $$(md5sum $(copy_rtl)) $(SYNTH_SDC) $(SYNTH_LIBS) $(MACRO_LIBS) \
	    $(TOOL_THREADS))

$(COPY_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(COPY_SYNTH_DIR)/inputs.txt
	@echo "synthesis: RTL copy $(COPY_RTL_DIR) into $@"
	rm -rf $(COPY_SYNTH_DIR)/stages
	@sha256sum $(copy_rtl) > $(COPY_SYNTH_DIR)/rtl.sha256
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_RTL="$(copy_rtl)" SYNTH_SDC=$(SYNTH_SDC) \
	    $(SYNTH) tools/synth.tcl $(COPY_SYNTH_DIR) $(TOOL_THREADS) 2>&1 | tee $(COPY_SYNTH_DIR)/synth.log
	@sha256sum --check --quiet $(COPY_SYNTH_DIR)/rtl.sha256 || { echo "RTL copy changed during synthesis"; exit 1; }
	@grep -E '^(cells|registers|area) ' $(COPY_SYNTH_DIR)/results.rpt

# Equivalence
# The reference is the RTL without scan_out, which the layout flow rewires. Every view of all three Vt flavours is
# given, because timing repair may use SLVT.
EQUIV_LIBS := $(call slow_libs,RVT LVT SLVT) $(MACRO_LIBS)
EQUIV_DIR := build/eqcheck
EQUIV_BUDGET_S := 1800
EQUIV_REMOVED_PORTS := scan_out
comma := ,
space := $(subst ,, )
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

$(EQUIV_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@$(call update_list,$@,"$$($(SYNTH) --version)" "$$($(EQUIV) --version)" $(RTL_FILES) $(EQUIV_LIBS))

$(EQUIV_DIR)/reference.v: $(RTL_FILES) $(SYNTH_NETLIST) $(EQUIV_DIR)/inputs.txt
	@echo "equivalence: writing the RTL reference"
	@$(check_rtl)
	@$(SYNTH) ref --top aulla_ccs $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    --findings $(EQUIV_DIR)/findings.txt -o $@ $(RTL_FILES)
	@$(check_rtl)

# Reference of the RTL copy, for proofs of netlists that carry its change
$(COPY_SYNTH_DIR)/reference.v: $(COPY_NETLIST) $(EQUIV_DIR)/inputs.txt
	@echo "equivalence: writing the reference of the RTL copy $(COPY_RTL_DIR)"
	@sha256sum --check --quiet $(COPY_SYNTH_DIR)/rtl.sha256 || { echo "RTL copy changed since synthesis"; exit 1; }
	@$(SYNTH) ref --top aulla_ccs $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    --findings $(COPY_SYNTH_DIR)/findings.txt -o $@ $(copy_rtl)

# Job files of every proof
EQUIV_JOB_FILES := tools/eqcheck.yaml.in tools/remove_ports.tcl

# Prove one netlist against the reference: job name, netlist, and for another RTL the folder of its reference
# and synthesis stages
# eqcheck refuses symbolic links and inputs in its own folder, so it runs in the real folder with inputs in in/.
define equiv_job
	@echo "equivalence: $(1) netlist $(2)"
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(or $(3),$(EQUIV_DIR))/reference.v $(or $(3),$(EQUIV_DIR))/reference.v.boxes $(EQUIV_DIR)/$(1)/in/
	cp -r $(or $(3),$(SYNTH_DIR))/stages $(EQUIV_DIR)/$(1)/in/stages
	tclsh tools/remove_ports.tcl $(2) $(EQUIV_DIR)/$(1)/in/netlist.v aulla_ccs $(EQUIV_REMOVED_PORTS)
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    tools/eqcheck.yaml.in > $(EQUIV_DIR)/$(1)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR)/$(1))" && $(EQUIV) --config job.yaml; status=$$?; \
	    echo "equivalence: $(1) exit $$status"; test $$status -eq 0
	touch $(EQUIV_DIR)/$(1)/PASS
endef

$(EQUIV_DIR)/synth/PASS: $(SYNTH_NETLIST) $(EQUIV_DIR)/reference.v $(EQUIV_JOB_FILES)
	$(call equiv_job,synth,$(SYNTH_NETLIST))

# The placed netlist is named by the layout flow's include, which may be read after this one.
.SECONDEXPANSION:
$(EQUIV_DIR)/place/PASS: $$(PLACED_NETLIST) $(SYNTH_NETLIST) $(EQUIV_DIR)/reference.v $(EQUIV_JOB_FILES)
	$(call equiv_job,place,$(PLACED_NETLIST))

$(EQUIV_DIR)/final/PASS: $$(FINAL_NETLIST) $(SYNTH_NETLIST) $(EQUIV_DIR)/reference.v $(EQUIV_JOB_FILES)
	$(call equiv_job,final,$(FINAL_NETLIST))

FORCE:
