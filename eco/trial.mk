# Functional ECO trial

# The Makefile does not include this file or eco/trial_round.mk. The trial's change list was written for the
# routed base of commit fb86c56, and the trial runs at that commit.

# The trial's sources are a copy of the committed RTL, testbench, tests, documents and design file with
# eco/trial.patch applied. The repository's own sources stay as they are.
TRIAL_DIR := build/trial
TRIAL_SRC := $(TRIAL_DIR)/src
TRIAL_PATCH := eco/trial.patch
TRIAL_FILES := $(shell git ls-files rtl tb tests doc design.json)
TRIAL_RUN := +test=rx_error_clear +seed=14

.PHONY: trial-source trial-bench

trial-source: $(TRIAL_DIR)/source.done

# List the copied files, so that one added or dropped rebuilds the copy
$(TRIAL_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@$(call update_list,$@,$(TRIAL_FILES))

# Copy afresh and apply the patch
# An offset or fuzz counts as a failure too, because the patch is written against these very files.
$(TRIAL_DIR)/source.done: $(TRIAL_PATCH) $(TRIAL_FILES) $(TRIAL_DIR)/inputs.txt
	@echo "trial: copying $(words $(TRIAL_FILES)) files into $(TRIAL_SRC)"
	@rm -rf $(TRIAL_SRC) $@
	@mkdir -p $(TRIAL_SRC)
	@cp --parents $(TRIAL_FILES) $(TRIAL_SRC)
	@echo "trial: applying $(TRIAL_PATCH)"
	@status=0; patch -p1 --forward --batch -d $(TRIAL_SRC) < $(TRIAL_PATCH) > $(TRIAL_DIR)/patch.log 2>&1 || status=$$?; \
	    sed 's/^/trial:   /' $(TRIAL_DIR)/patch.log; \
	    if [ $$status -ne 0 ] || grep -qE 'offset|fuzz|FAILED|Reversed|Skipping' $(TRIAL_DIR)/patch.log; then \
	        echo "trial: $(TRIAL_PATCH) does not apply cleanly (patch exit $$status)"; exit 1; \
	    fi
	@touch $@

# Run the bench on the copy
# The design's list comes first, then the other runs of the copy's run list, which hold the trial's own run.
TRIAL_BENCH_DIR := $(abspath $(TRIAL_DIR)/bench)
TRIAL_RUNS := $(TRIAL_DIR)/bench_runs.txt

trial-bench: $(TRIAL_DIR)/source.done
	@mkdir -p $(TRIAL_BENCH_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(TRIAL_SRC)/design.json > $(TRIAL_RUNS)
	@grep -vxF -f $(TRIAL_RUNS) $(TRIAL_SRC)/tests/bench_runs.txt | grep -v -e '^#' -e '^$$' >> $(TRIAL_RUNS) || true
	@grep -qxF -e '$(TRIAL_RUN)' $(TRIAL_RUNS) || { echo "trial: $(TRIAL_RUN) is missing from the patched run list"; exit 1; }
	@echo "trial: $$(grep -c . $(TRIAL_RUNS)) runs on $(TRIAL_SRC), logs in $(TRIAL_BENCH_DIR)/logs"
	BENCH_DIR=$(TRIAL_BENCH_DIR) BENCH_RUNS=$(abspath $(TRIAL_RUNS)) $(TRIAL_SRC)/tests/run_bench.sh
