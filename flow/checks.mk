# RESET CHECKS
# Four-state reset simulation of rtu_top in Icarus, and its self-test with
# the compute reset never asserted.
.PHONY: check-reset-x check-reset-x-selftest
check-reset-x:
	cd $(PROJECT_DIR) && scripts/reset_x_check.sh

check-reset-x-selftest:
	cd $(PROJECT_DIR) && scripts/reset_x_check.sh --selftest

# VIEW DERATES
# A stand-in block timed through its netlist and through its derated view.
.PHONY: check-views-derate
check-views-derate:
	cd $(PROJECT_DIR) && PYTHON=$(PYTHON) PLATFORM_DIR=$(PLATFORM_DIR) tests/views/run.sh $(BUILD_DIR)/views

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
# segments of the top's chains.
SCAN_DIR := $(BUILD_DIR)/scan_flush
SCAN_LANE_DB ?= $(LANE_DIR)/6_final.odb
SCAN_TOP_DB ?= $(TOP_DIR)/6_final.odb
# The reset synchronizers' flops have an asynchronous clear, so they have no
# scan twin and stay plain in the scan swap. Every other flop is on a chain.
SCAN_TOP_EXEMPT := u_reset_sync.first_stage$$_DFF_PN0_ u_reset_sync.rst_sync_n$$_DFF_PN0_ \
  u_apb.u_preset_sync.first_stage$$_DFF_PN0_ u_apb.u_preset_sync.rst_sync_n$$_DFF_PN0_ \
  u_apb.u_compute_sync.first_stage$$_DFF_PN0_ u_apb.u_compute_sync.rst_sync_n$$_DFF_PN0_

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

# The summary fails on skew over the limit (ps) and on slack that is not
# positive. $(call flat_summary,DIR) judges DIR/slow.data and DIR/fast.data.
FLAT_SKEW_LIMIT := 100
flat_summary = cd $(PROJECT_DIR) && FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_SUMMARY=$(1)/summary.txt \
  FLAT_DATA_SS=$(1)/slow.data FLAT_DATA_FF=$(1)/fast.data $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl

flat-timing: $(FLAT_DIR)/slow.data $(FLAT_DIR)/fast.data
	$(call flat_summary,$(FLAT_DIR))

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

# The summary's cases need no design. Each edits one figure of a good pair
# of data files with sed and must see the summary fail with its verdict.
# Every figure of the pair is a distinct number, so an edit hits that figure
# alone.
FLAT_GOOD_DATA := $(PROJECT_DIR)/scripts/flat_timing.selftest
FLAT_VERDICT_CASES := flat-selftest-skew flat-selftest-stall-setup flat-selftest-stall-hold \
  flat-selftest-broadcast-setup flat-selftest-broadcast-hold flat-selftest-load-setup \
  flat-selftest-load-hold flat-selftest-design-setup flat-selftest-design-hold \
  flat-selftest-missing-figure flat-selftest-unparsed-figure flat-selftest-missing-data \
  flat-selftest-truncated-data flat-selftest-wrong-corner flat-selftest-no-lanes
flat-selftest-skew: FLAT_EDIT_SS = s/ 100\.0 / 100.1 /
flat-selftest-skew: FLAT_EXPECT = FAIL skew
flat-selftest-stall-setup: FLAT_EDIT_SS = s/ 291\.4\>/ -0.1/g
flat-selftest-stall-setup: FLAT_EXPECT = FAIL stall setup
flat-selftest-stall-hold: FLAT_EDIT_FF = s/ 83\.4\>/ 0.0/g
flat-selftest-stall-hold: FLAT_EXPECT = FAIL stall hold
flat-selftest-broadcast-setup: FLAT_EDIT_SS = s/ 12\.3\>/ -66.2/g
flat-selftest-broadcast-setup: FLAT_EXPECT = FAIL broadcast setup
flat-selftest-broadcast-hold: FLAT_EDIT_FF = s/ 8\.8\>/ -0.4/g
flat-selftest-broadcast-hold: FLAT_EXPECT = FAIL broadcast hold
flat-selftest-load-setup: FLAT_EDIT_SS = s/ 4\.7\>/ -26.3/g
flat-selftest-load-setup: FLAT_EXPECT = FAIL load bus setup
flat-selftest-load-hold: FLAT_EDIT_FF = s/ 15\.1\>/ -3.0/g
flat-selftest-load-hold: FLAT_EXPECT = FAIL load bus hold
flat-selftest-design-setup: FLAT_EDIT_FF = s/{150\.2 /{-1.0 /
flat-selftest-design-setup: FLAT_EXPECT = FAIL whole design setup
flat-selftest-design-hold: FLAT_EDIT_SS = s/{2\.2 /{-66.5 /
flat-selftest-design-hold: FLAT_EXPECT = FAIL whole design hold
flat-selftest-missing-figure: FLAT_EDIT_FF = s/ worst 301\.5//
flat-selftest-missing-figure: FLAT_EXPECT = FAIL broadcast setup:.*no figure at FF
flat-selftest-unparsed-figure: FLAT_EDIT_FF = s/ 79\.9 / n\/a /
flat-selftest-unparsed-figure: FLAT_EXPECT = FAIL skew:.*unparsed
flat-selftest-missing-data: FLAT_DROP = fast.data
flat-selftest-missing-data: FLAT_EXPECT = FAIL report:.*no data file
flat-selftest-truncated-data: FLAT_EDIT_FF = $$d
flat-selftest-truncated-data: FLAT_EXPECT = FAIL report:.*fast.data is not a data file
flat-selftest-wrong-corner: FLAT_EDIT_SS = s/^inputs {corner SS,/inputs {corner FF,/
flat-selftest-wrong-corner: FLAT_EXPECT = FAIL report:.*is not of corner SS
flat-selftest-no-lanes: FLAT_EDIT_SS = s/^lanes .*/lanes {}/
flat-selftest-no-lanes: FLAT_EXPECT = FAIL report:.*SS lanes empty

# $(call flat_case_data,DIR) writes the edited pair into DIR.
flat_case_data = mkdir -p $(1) && sed -e '$(FLAT_EDIT_SS)' $(FLAT_GOOD_DATA).slow.data > $(1)/slow.data && \
  sed -e '$(FLAT_EDIT_FF)' $(FLAT_GOOD_DATA).fast.data > $(1)/fast.data && rm -f $(addprefix $(1)/,$(FLAT_DROP))

$(FLAT_VERDICT_CASES):
	@$(call flat_case_data,$(FLAT_SELFTEST_DIR)/$@)
	@if $(call flat_summary,$(FLAT_SELFTEST_DIR)/$@) > $(FLAT_SELFTEST_DIR)/$@.log 2>&1; then \
	  echo "FAIL $@: the summary passed"; exit 1; fi
	@grep -q '^$(FLAT_EXPECT)' $(FLAT_SELFTEST_DIR)/$@.log \
	  && echo "PASS $@: the summary failed with '$$(grep '^$(FLAT_EXPECT)' $(FLAT_SELFTEST_DIR)/$@.log)'" \
	  || { echo "FAIL $@: no '$(FLAT_EXPECT)' in $(FLAT_SELFTEST_DIR)/$@.log"; exit 1; }

# The good pair itself must pass every verdict.
flat-selftest-good:
	@$(call flat_case_data,$(FLAT_SELFTEST_DIR)/$@)
	@$(call flat_summary,$(FLAT_SELFTEST_DIR)/$@) > $(FLAT_SELFTEST_DIR)/$@.log 2>&1 \
	  || { echo "FAIL $@: the summary failed on the good pair"; grep '^FAIL' $(FLAT_SELFTEST_DIR)/$@.log; exit 1; }
	@grep -q '^flat_timing: PASS' $(FLAT_SELFTEST_DIR)/$@.log \
	  && echo "PASS $@: $$(grep '^flat_timing: PASS' $(FLAT_SELFTEST_DIR)/$@.log)" \
	  || { echo "FAIL $@: no verdict in $(FLAT_SELFTEST_DIR)/$@.log"; exit 1; }

# The summary's cases alone, which run where no placed database exists.
.PHONY: $(FLAT_SELFTEST_CASES) $(FLAT_VERDICT_CASES) flat-selftest-good flat-summary-selftest
flat-summary-selftest: $(FLAT_VERDICT_CASES) flat-selftest-good
flat-timing-selftest: flat-summary-selftest $(FLAT_SELFTEST_CASES)
