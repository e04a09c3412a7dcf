# RESET CHECKS
# Four-state reset simulation of rtu_top in Icarus, and its self-test with
# the compute reset never asserted.
.PHONY: check-reset-x check-reset-x-selftest
check-reset-x:
	cd $(PROJECT_DIR) && scripts/reset_x_check.sh

check-reset-x-selftest:
	cd $(PROJECT_DIR) && scripts/reset_x_check.sh --selftest

# TARGETS CHECK
# Lane utilization and the SLVT share of each level and of the whole block,
# which signoff does not measure. The top's run counts the lanes' cells in the
# lane's own database.
TARGETS_DIR := $(BUILD_DIR)/check_targets
TARGETS_LANE_DB ?= $(LANE_DIR)/6_final.odb
TARGETS_TOP_DB ?= $(TOP_DIR)/6_final.odb

# $(call check_targets,DB,SCRIPT,LOG) runs the check or its self-test on one level.
check_targets = cd $(PROJECT_DIR) && mkdir -p $(TARGETS_DIR) && \
  CHECK_DB=$(1) CHECK_LANE_DB=$(TARGETS_LANE_DB) $(OPENROAD) -exit -no_init -threads 1 scripts/$(2) \
  | tee $(TARGETS_DIR)/$(3).log

.PHONY: check-targets-lane check-targets-top check-targets-selftest
check-targets-lane: $(TARGETS_LANE_DB)
	$(call check_targets,$(TARGETS_LANE_DB),check_targets.tcl,rtu_lane)
check-targets-top: $(TARGETS_TOP_DB) $(TARGETS_LANE_DB)
	$(call check_targets,$(TARGETS_TOP_DB),check_targets.tcl,rtu_top)
check-targets-selftest: $(TARGETS_LANE_DB) $(TARGETS_TOP_DB)
	$(call check_targets,$(TARGETS_LANE_DB),check_targets.selftest.tcl,selftest_lane)
	$(call check_targets,$(TARGETS_TOP_DB),check_targets.selftest.tcl,selftest_top)

# SCAN FLUSH
# Chains are traced from the netlist of the database and flushed with a
# pseudo-random pattern in Icarus. The lane's traced chains become fixed
# segments of the top's chains. The top's synchronizer flops stay off the
# chains, as in its scan swap.
SCAN_DIR := $(BUILD_DIR)/scan_flush
SCAN_LANE_DB ?= $(LANE_DIR)/6_final.odb
SCAN_TOP_DB ?= $(TOP_DIR)/6_final.odb
# The reset synchronizers' outputs have an asynchronous clear, so they have no
# scan twin and stay plain in the scan swap.
SCAN_TOP_EXEMPT := *_sync.first_stage* *_sync.q* *_sync.rst_sync_n*

scan_flush = cd $(PROJECT_DIR) && mkdir -p $(SCAN_DIR) && $(PYTHON) -u scripts/scan_flush.py --openroad $(OPENROAD) --scan-enable scan_en \
  --scan-in scan_in --scan-out scan_out

.PHONY: check-scan-lane check-scan-lane-selftest check-scan-top
check-scan-lane: $(SCAN_LANE_DB)
	$(scan_flush) --design $(SCAN_LANE_DB) --top rtu_lane --clocks clk \
	  --liberty $(LANE_SLOW_LIBS) --out $(SCAN_DIR)/rtu_lane | tee $(SCAN_DIR)/rtu_lane.log
check-scan-lane-selftest: $(SCAN_LANE_DB)
	$(scan_flush) --design $(SCAN_LANE_DB) --top rtu_lane --clocks clk \
	  --liberty $(LANE_SLOW_LIBS) --out $(SCAN_DIR)/rtu_lane_selftest --selftest | tee $(SCAN_DIR)/rtu_lane_selftest.log
check-scan-top: check-scan-lane $(SCAN_TOP_DB)
	$(scan_flush) --design $(SCAN_TOP_DB) --top rtu_top --clocks clk pclk \
	  --liberty $(TOP_SLOW_LIBS) --segments $(SCAN_DIR)/rtu_lane/chains.json \
	  --exempt $(foreach pattern,$(SCAN_TOP_EXEMPT),'$(pattern)') --out $(SCAN_DIR)/rtu_top | tee $(SCAN_DIR)/rtu_top.log

# FLAT TIMING
# Both levels' final netlists are linked flat, every lane copy with the
# lane's parasitics, and timed against the top's SDC alone, one corner a
# session. The corners can run side by side (make -j 2).
FLAT_DIR := $(BUILD_DIR)/flat_timing
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/signoff/rtu_top/layout/final.v
FLAT_LANE_NETLIST ?= $(BUILD_DIR)/signoff/rtu_lane/layout/final.v
FLAT_TOP_SPEF_SS ?= $(BUILD_DIR)/signoff/rtu_top/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(BUILD_DIR)/signoff/rtu_top/parasitics/FF.spef
FLAT_LANE_SPEF_SS ?= $(BUILD_DIR)/signoff/rtu_lane/parasitics/SS.spef
FLAT_LANE_SPEF_FF ?= $(BUILD_DIR)/signoff/rtu_lane/parasitics/FF.spef
FLAT_STALL_REGISTERS ?= lane_stall*
STA ?= sta

# $(call flat_session,CORNER,NAME) times one corner into FLAT_DIR/NAME.rpt.
flat_session = cd $(PROJECT_DIR) && mkdir -p $(FLAT_DIR) && env FLAT_CORNER=$(1) \
  FLAT_LIBS='$(call lane_libraries,$(1))' FLAT_SDC=$(PROJECT_DIR)/constraints/rtu_top.func.sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(1)) \
  FLAT_STALL_REGISTERS='$(FLAT_STALL_REGISTERS)' FLAT_REPORT=$(FLAT_DIR)/$(2).rpt FLAT_DATA=$(FLAT_DIR)/$(2).data \
  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(2).log 2>&1

define flat_corner
	@echo "flat timing $(1)"
	@rm -f $(FLAT_DIR)/$(2).data
	@start=$$(date +%s); $(call flat_session,$(1),$(2)) || { tail -20 $(FLAT_DIR)/$(2).log; exit 1; }; \
	echo "flat timing $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: flat-timing flat-timing-dev flat-timing-selftest
$(FLAT_DIR)/slow.data: FORCE
	$(call flat_corner,SS,slow)
$(FLAT_DIR)/fast.data: FORCE
	$(call flat_corner,FF,fast)
flat-timing: $(FLAT_DIR)/slow.data $(FLAT_DIR)/fast.data
	cd $(PROJECT_DIR) && FLAT_SUMMARY=$(FLAT_DIR)/summary.txt FLAT_DATA_SS=$(FLAT_DIR)/slow.data \
	  FLAT_DATA_FF=$(FLAT_DIR)/fast.data $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl

# Before routing, the placed databases stand in without parasitics, and the
# report says so. A routed trial lane replaces the placed lane where it exists.
FLAT_DEV_DIR := $(FLAT_DIR)/dev
FLAT_DEV_TOP_DB ?= $(BUILD_DIR)/rtu_top/3_place.odb
FLAT_DEV_LANE_DB ?= $(BUILD_DIR)/rtu_lane/3_4_detail_place.odb
FLAT_TRIAL_LANE ?= $(BUILD_DIR)/lane_trial
FLAT_TRIAL_NETLIST := $(wildcard $(FLAT_TRIAL_LANE)/6_final.v)
FLAT_DEV_LANE_NETLIST := $(or $(FLAT_TRIAL_NETLIST),$(FLAT_DEV_DIR)/rtu_lane.v)
FLAT_DEV_LANE_SPEF := $(if $(FLAT_TRIAL_NETLIST),$(FLAT_TRIAL_LANE)/6_final.spef,none)

define flat_netlist
	@mkdir -p $(@D)
	@rm -f $@
	echo 'read_db $(1); write_verilog $@' | $(OPENROAD) -exit -no_init > $(basename $@).log 2>&1
	@test -s $@ || { tail -5 $(basename $@).log; exit 1; }
endef
$(FLAT_DEV_DIR)/rtu_top.v: FORCE
	$(call flat_netlist,$(FLAT_DEV_TOP_DB))
$(FLAT_DEV_DIR)/rtu_lane.v: FORCE
	$(call flat_netlist,$(FLAT_DEV_LANE_DB))

flat-timing-dev: $(FLAT_DEV_DIR)/rtu_top.v $(if $(FLAT_TRIAL_NETLIST),,$(FLAT_DEV_DIR)/rtu_lane.v)
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) flat-timing \
	  FLAT_TOP_NETLIST=$(FLAT_DEV_DIR)/rtu_top.v FLAT_TOP_SPEF_SS=none FLAT_TOP_SPEF_FF=none \
	  FLAT_LANE_NETLIST=$(FLAT_DEV_LANE_NETLIST) \
	  FLAT_LANE_SPEF_SS=$(FLAT_DEV_LANE_SPEF) FLAT_LANE_SPEF_FF=$(FLAT_DEV_LANE_SPEF)

# Each case gives the script one bad input on the placed netlists, and must
# see it stop with the expected message.
FLAT_SELFTEST_DIR := $(FLAT_DIR)/selftest
FLAT_SELFTEST_CASES := flat-selftest-missing-spef flat-selftest-missing-module
$(FLAT_SELFTEST_DIR)/rtu_lane_renamed.v: $(FLAT_DEV_DIR)/rtu_lane.v
	@mkdir -p $(@D)
	sed -e 's/^module rtu_lane (/module rtu_lane_renamed (/' $< > $@
	grep -q '^module rtu_lane_renamed (' $@

$(FLAT_SELFTEST_CASES): FLAT_DIR = $(FLAT_SELFTEST_DIR)
$(FLAT_SELFTEST_CASES): FLAT_TOP_NETLIST = $(FLAT_DEV_DIR)/rtu_top.v
$(FLAT_SELFTEST_CASES): FLAT_LANE_NETLIST = $(FLAT_DEV_DIR)/rtu_lane.v
$(FLAT_SELFTEST_CASES): FLAT_TOP_SPEF_SS = none
$(FLAT_SELFTEST_CASES): FLAT_LANE_SPEF_SS = none
flat-selftest-missing-spef: FLAT_LANE_SPEF_SS = $(FLAT_SELFTEST_DIR)/missing.spef
flat-selftest-missing-spef: FLAT_EXPECT = missing.spef, which does not exist
flat-selftest-missing-module: FLAT_LANE_NETLIST = $(FLAT_SELFTEST_DIR)/rtu_lane_renamed.v
flat-selftest-missing-module: FLAT_EXPECT = cells without a model, rtu_lane
flat-selftest-missing-module: $(FLAT_SELFTEST_DIR)/rtu_lane_renamed.v
$(FLAT_SELFTEST_CASES): $(FLAT_DEV_DIR)/rtu_top.v $(FLAT_DEV_DIR)/rtu_lane.v
	@if $(call flat_session,SS,$@); then echo "FAIL $@: the run passed"; exit 1; fi
	@grep -q '$(FLAT_EXPECT)' $(FLAT_DIR)/$@.log \
	  && echo "PASS $@: the run stopped with '$(FLAT_EXPECT)'" \
	  || { echo "FAIL $@: no '$(FLAT_EXPECT)' in $(FLAT_DIR)/$@.log"; exit 1; }
.PHONY: $(FLAT_SELFTEST_CASES)
flat-timing-selftest: $(FLAT_SELFTEST_CASES)
