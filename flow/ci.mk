# CONTINUOUS INTEGRATION
# Function checks of both levels run beside the lane's flow. Each signoff run
# writes to a folder of its own, since a run empties its folder first.
CI_DIR := $(BUILD_DIR)/ci
CI_SIGNOFF_CORES ?= 4

.PHONY: ci ci-function ci-function-top ci-function-lane ci-top-early model-test
ci: model-test
	$(MAKE) --no-print-directory -j 3 THREADS=4 ci-function-top ci-function-lane ci-flow
	@echo "ci: all checks passed"

ci-flow: ci-lane check-floorplan-selftest check-views-derate own-checks-selftest ci-top-early

model-test:
	cd $(PROJECT_DIR) && $(PYTHON) model/test_model.py

ci-function-top:
	mkdir -p $(CI_DIR)
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/rtu_top.toml --only lock,design,bench,mutants,coverage \
	  -j $(CI_SIGNOFF_CORES) --out $(CI_DIR)/function_top

ci-function-lane:
	mkdir -p $(CI_DIR)
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/rtu_lane.toml --only lock,design,bench,mutants,coverage \
	  -j $(CI_SIGNOFF_CORES) --out $(CI_DIR)/function_lane

ci-top-early: $(TOP_SYNTH_NETLIST)
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/rtu_top.toml --early $(TOP_SYNTH_NETLIST) \
	  --out $(CI_DIR)/early_top
