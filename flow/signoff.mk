# SIGN-OFF
# Both levels are rebuilt to GDS, then judged by the signoff command, the
# lane first, since the top's run reads the lane's, and then by our own
# checks. Every judging step runs whatever the one before it read, and the
# run ends with the verdicts. It fails on a flow that stops, a SIGNOFF FAIL
# or ERROR, or an own check that fails without a row in signoff/pending.
SIGNOFF_DIR := $(BUILD_DIR)/signoff
SIGNOFF_CORES ?= 8

# The top's checks run side by side as memory and swap allow. LVS held up
# to 34.4 GB at the top, the routing check 23 GB and each timing session
# 8 to 12 GB, and four checks side by side fitted in 47 GB with 40 GB of
# swap.
MEMORY_GB := $(shell awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {print int(kb / 1048576)}' /proc/meminfo)
SIGNOFF_TOP_CORES ?= $(if $(shell [ $(MEMORY_GB) -ge 80 ] && echo 4),4,$(if $(shell [ $(MEMORY_GB) -ge 60 ] && echo 2),2,1))

# $(call signoff_level,NAME,CORES) runs signoff on one level and keeps its
# output beside the run's folder.
signoff_level = cd $(PROJECT_DIR) && mkdir -p $(SIGNOFF_DIR) && \
  $(SIGNOFF) run signoff/$(1).toml -j $(2) 2>&1 | tee $(SIGNOFF_DIR)/$(1).out

.PHONY: signoff signoff-lane signoff-top own-checks
signoff-lane: lane-views lane-gds $(LANE_DIR)/1_synth.v
	$(call signoff_level,rtu_lane,$(SIGNOFF_CORES))

signoff-top: top-gds $(TOP_DIR)/1_synth.v lane-views lane-gds $(LANE_DIR)/1_synth.v
	@echo "signoff of rtu_top with $(SIGNOFF_TOP_CORES) checks side by side ($(MEMORY_GB) GB of memory and swap)"
	$(call signoff_level,rtu_top,$(SIGNOFF_TOP_CORES))

signoff:
	$(MAKE) --no-print-directory lane top-gds $(TOP_DIR)/1_synth.v
	@rm -f $(SIGNOFF_DIR)/rtu_lane.out $(SIGNOFF_DIR)/rtu_top.out $(OWN_DIR)/summary.txt; failed=; \
	for step in signoff-lane signoff-top own-checks; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo; echo "SIGN-OFF"; \
	for level in rtu_lane rtu_top; do \
	  tail -1 $(SIGNOFF_DIR)/$$level.out 2>/dev/null | grep '^SIGNOFF' || echo "no verdict for $$level"; \
	done; \
	cat $(OWN_DIR)/summary.txt 2>/dev/null || echo "no summary of the own checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	if grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/rtu_lane.out && grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/rtu_top.out \
	  && ! grep -q '^OPEN' $(OWN_DIR)/summary.txt; then \
	  echo "make signoff: PASS"; \
	else \
	  echo "make signoff: OPEN (not signed off), every miss is listed in signoff/pending"; \
	fi

# OWN CHECKS
# The targets that signoff does not measure, each with its self-test. Flat
# timing reads the final netlists and parasitics of both sign-off runs.
# scripts/own_verdict.py judges each check from its log and exit status
# against signoff/pending. A check with a verdict line (OWN_END_check) lists
# its misses there, one row for each failing item, under its name with
# underscores and the item's (flat_timing.broadcast_setup for flat-timing's
# "broadcast setup"). It is OPEN when the rows name exactly the items that
# fail, and it fails on an item without a row, a row whose item does not
# fail, and a run that stops before its verdict line. A check without a
# verdict line passes or fails.
OWN_DIR := $(BUILD_DIR)/own_checks
OWN_PENDING := $(PROJECT_DIR)/signoff/pending
OWN_CHECKS := check-reset-x check-reset-x-selftest check-targets-lane check-targets-top \
  check-targets-selftest check-scan-lane check-scan-lane-selftest check-scan-top \
  check-outline check-outline-selftest check-views-derate flat-timing flat-timing-selftest \
  own-checks-selftest
OWN_END_flat-timing := ^flat_timing: (PASS|FAIL)
OWN_END_check-targets-lane := ^TARGETS CHECK (PASSED|FAILED)
OWN_END_check-targets-top := ^TARGETS CHECK (PASSED|FAILED)
OWN_END_check-outline := ^OUTLINE CHECK (PASSED|FAILED)

# $(call own_check,CHECK) runs one check and appends its verdict to the
# summary; the shell's variable failed records a FAIL.
own_check = log=$(OWN_DIR)/$(1).log; \
  status=0; $(MAKE) --no-print-directory $(1) > $$log 2>&1 || status=$$?; \
  $(PYTHON) $(PROJECT_DIR)/scripts/own_verdict.py --check $(1) --log $$log --status $$status \
    --pending $(OWN_PENDING) --summary $(OWN_DIR)/summary.txt $(if $(OWN_END_$(1)),--end '$(OWN_END_$(1))') \
  || failed=1;

own-checks:
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/summary.txt; failed=0; \
	$(foreach check,$(OWN_CHECKS),$(call own_check,$(check))) \
	exit $$failed

# The verdict's self-test runs make own-checks on flat-timing with the
# timing sessions stood in for and a table of rows of its own.
.PHONY: own-checks-selftest
own-checks-selftest:
	cd $(PROJECT_DIR) && PYTHON=$(PYTHON) tests/own_checks/run.sh $(BUILD_DIR)/own_checks_selftest
