# DRC window coverage

# Each draw is the --out folder of a sign-off DRC run, the default draw of the whole run first and then the --seed
# draws in the order that they were run. Give other folders on the command line.
DRC_BASE_DRAWS ?= $(SIGNOFF_DIR) $(sort $(wildcard build/drc-n*))
DRC_800_DRAWS ?= $(SIGNOFF_800_DIR) $(sort $(wildcard build/drc800-n*))
DRC_CASE_DIR := build/drc_cases

.PHONY: drc-coverage drc-windows-case eco-windows eco-windows-case spare-windows eco-spare-windows \
    spare-windows-case

# Coverage tables of both revisions, written into runs/
drc-coverage:
	$(PYTHON_EXE) scripts/drc_windows.py --title "DRC window coverage of the base revision's GDS" \
	    --table runs/drc_coverage_base.txt $(DRC_BASE_DRAWS)
	$(PYTHON_EXE) scripts/drc_windows.py --title "DRC window coverage of the 800 MHz revision's GDS" \
	    --table runs/drc_coverage_800.txt $(DRC_800_DRAWS)

# A draw folder that holds one clip twice, which the count must refuse
drc-windows-case:
	@rm -rf $(DRC_CASE_DIR)/twice && mkdir -p $(DRC_CASE_DIR)/twice/drc
	@draw=$(firstword $(DRC_800_DRAWS)); \
	    ln -s $$(realpath $$draw/layout) $(DRC_CASE_DIR)/twice/layout && cp $$draw/report.json $(DRC_CASE_DIR)/twice/ && \
	    cp $$draw/drc/window0.gds $(DRC_CASE_DIR)/twice/drc/window0.gds && \
	    cp $$draw/drc/window0.gds $(DRC_CASE_DIR)/twice/drc/window1.gds
	@if $(PYTHON_EXE) scripts/drc_windows.py $(DRC_CASE_DIR)/twice > $(DRC_CASE_DIR)/twice.log 2>&1; then \
	    cat $(DRC_CASE_DIR)/twice.log; echo "drc windows: passed a folder with one clip twice"; exit 1; \
	fi
	@cat $(DRC_CASE_DIR)/twice.log
	@grep -q "^drc_windows: FAIL, .*window1.gds falls on window .*, which another clip of .* already holds" \
	    $(DRC_CASE_DIR)/twice.log || { echo "drc windows: failed for another reason"; exit 1; }
	@echo "drc windows: failed on a clip given twice as it should"

# Windows that hold the cells that the ECO rounds changed, each of which a draw on the 800 MHz GDS must cover
ECO_WINDOWS_BASE = $(FINAL_DEF)
ECO_WINDOWS_DEF = $(ECO_FINAL).def
ECO_WINDOWS_DRAWS = $(DRC_800_DRAWS)
ECO_WINDOWS_LOG = $(ECO_DIR)/windows.log
ECO_WINDOWS_LEFS = $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

eco-windows:
	@mkdir -p $(dir $(ECO_WINDOWS_LOG))
	@$(PYTHON_EXE) scripts/eco_windows.py $(ECO_WINDOWS_BASE) $(ECO_WINDOWS_DEF) --lef $(ECO_WINDOWS_LEFS) \
	    --draws $(ECO_WINDOWS_DRAWS) 2>&1 | tee $(ECO_WINDOWS_LOG)

# The default draw alone leaves windows of the ECO unchecked, which the check must report
eco-windows-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-windows \
	    ECO_WINDOWS_DRAWS=$(firstword $(DRC_800_DRAWS)) ECO_WINDOWS_LOG=$(DRC_CASE_DIR)/default_only.log; then \
	    echo "eco windows: passed with the default draw alone"; exit 1; \
	fi
	@grep -q "^eco_windows: FAIL, .* windows with changed cells are in no draw" $(DRC_CASE_DIR)/default_only.log \
	    || { echo "eco windows: failed for another reason, see $(DRC_CASE_DIR)/default_only.log"; exit 1; }
	@echo "eco windows: failed on the default draw alone as it should"

# Windows that hold spare cells, on the base's GDS and on the 800 MHz revision's
SPARE_WINDOWS_DEF = $(FINAL_DEF)
SPARE_WINDOWS_DRAWS = $(DRC_BASE_DRAWS)
SPARE_WINDOWS_LOG = $(FLOW_DIR)/spare_windows.log

spare-windows:
	@mkdir -p $(dir $(SPARE_WINDOWS_LOG))
	@$(PYTHON_EXE) scripts/eco_windows.py $(SPARE_WINDOWS_DEF) $(SPARE_WINDOWS_DEF) --prefix spare_ \
	    --lef $(ECO_WINDOWS_LEFS) --draws $(SPARE_WINDOWS_DRAWS) 2>&1 | tee $(SPARE_WINDOWS_LOG)

eco-spare-windows:
	@$(MAKE) --no-print-directory spare-windows SPARE_WINDOWS_DEF=$(ECO_FINAL).def \
	    SPARE_WINDOWS_DRAWS="$(DRC_800_DRAWS)" SPARE_WINDOWS_LOG=$(ECO_DIR)/spare_windows.log

# The default draw alone leaves windows of spare sets unchecked, which the check must report
spare-windows-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-windows \
	    SPARE_WINDOWS_DRAWS=$(firstword $(DRC_BASE_DRAWS)) SPARE_WINDOWS_LOG=$(DRC_CASE_DIR)/spare_default_only.log; then \
	    echo "spare windows: passed with the default draw alone"; exit 1; \
	fi
	@grep -q "^eco_windows: FAIL, .* windows with spare cells are in no draw" $(DRC_CASE_DIR)/spare_default_only.log \
	    || { echo "spare windows: failed for another reason, see $(DRC_CASE_DIR)/spare_default_only.log"; exit 1; }
	@echo "spare windows: failed on the default draw alone as it should"
