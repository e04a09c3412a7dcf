LANE_DIR := $(BUILD_DIR)/rtu_lane
LANE_SYNTH_DB := $(BUILD_DIR)/synth/rtu_lane/results/asap7/rtu_lane/base/1_synth.odb
LANE_SDC := $(PROJECT_DIR)/constraints/rtu_lane.func.sdc
LANE_SCRIPTS := $(PROJECT_DIR)/flow/lane

# LIBRARIES
lane_libraries = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
LANE_SLOW_LIBS := $(call lane_libraries,SS)
LANE_FAST_LIBS := $(call lane_libraries,FF)

# FLOORPLAN
# The core holds the synthesized cells with scan flops and taps, grown by 10%
# for the clock tree and repair, at 58%. The floorplan reports that size
# beside the tile's, for a core of the tile's shape.
LANE_UTILIZATION := 0.58
LANE_GROWTH := 1.10
LANE_ASPECT := 1.043
# The tile is the slot of the top's fixed outline, 3,024 sites by 580 rows,
# and the core is the tile less its margins, in um.
LANE_CORE := 162.216 155.520
LANE_MARGIN_ROWS := 2
LANE_MARGIN_SITES := 10
LANE_TAP_DISTANCE := 25

# PINS
# Every signal pin is on the north edge, which faces the channel. Groups run
# west to east: broadcast, then clock, stall and reset, whose loads span the
# whole lane, near the middle, then the load bus, hits and scan. Single pins
# take the first layer.
LANE_PIN_EDGE := north
LANE_PIN_LAYERS := M5 M3
LANE_PIN_GROUPS := bcast_* clk stall rst load_* hit_* scan_*

# POWER GRID
LANE_SUPPLY_LAYER := M5
LANE_STRAP_PITCH := 5.4

# SCAN
LANE_SCAN_CHAINS := 4

# PLACEMENT
LANE_PLACE_DENSITY := 0.62

# CLOCK TREE, ROUTING AND REPAIR
# Global routing keeps back more of M2 and M3, which carry pin access and the
# rails' vias, than of M4 and M5.
LANE_HOLD_MARGIN := 10
LANE_ROUTE_ADJUSTMENTS := M2 0.45 M3 0.35 M4-M5 0.20

# ECO
# Rounds of threshold swaps on the routed lane, up to a setup margin in ps,
# and the hold margin in ps that a swap may not cross.
LANE_ECO_ROUNDS := 10
LANE_ECO_SETUP_MARGIN := 5
LANE_ECO_HOLD_MARGIN := 5
# The routed ECO puts hold cells on the paths within this margin in ps. At 10
# ps lane-16's plan took 709 cells for two endpoints 1.2 ps short at
# sign-off, and its detailed routing left 355 violations after four passes.
LANE_ECO_CHAIN_MARGIN := 5
LANE_ROUTE_SETTINGS := LANE_HOLD_MARGIN=$(LANE_HOLD_MARGIN) LANE_ROUTE_ADJUSTMENTS=$(LANE_ROUTE_ADJUSTMENTS)
LANE_ECO_SETTINGS := LANE_ECO_ROUNDS=$(LANE_ECO_ROUNDS) LANE_ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) \
  LANE_ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) LANE_ECO_CHAIN_MARGIN=$(LANE_ECO_CHAIN_MARGIN)

# ROUTING
LANE_MIN_ROUTING_LAYER := M2
LANE_MAX_ROUTING_LAYER := M5

LANE_SETTING_NAMES := UTILIZATION GROWTH ASPECT CORE MARGIN_ROWS MARGIN_SITES TAP_DISTANCE PIN_EDGE \
  PIN_LAYERS PIN_GROUPS SUPPLY_LAYER STRAP_PITCH SCAN_CHAINS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
LANE_SETTINGS := $(foreach name,$(LANE_SETTING_NAMES),LANE_$(name)=$(LANE_$(name)))
LANE_ENV := env PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LANE_DIR=$(LANE_DIR) \
  LANE_SYNTH_DB=$(LANE_SYNTH_DB) LANE_SDC=$(LANE_SDC) THREADS=$(THREADS) \
  SLOW_LIBS='$(LANE_SLOW_LIBS)' FAST_LIBS='$(LANE_FAST_LIBS)' \
  MAX_ROUTING_LAYER=$(LANE_MAX_ROUTING_LAYER) MIN_ROUTING_LAYER=$(LANE_MIN_ROUTING_LAYER) \
  $(foreach name,$(LANE_SETTING_NAMES),LANE_$(name)='$(LANE_$(name))')

# $(call lane_stage,SCRIPT) runs one stage in a fresh OpenROAD session.
define lane_stage
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@echo "rtu_lane $(1)"
	@start=$$(date +%s); \
	$(LANE_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE_DIR)/logs/$(1).log \
	  $(LANE_SCRIPTS)/$(1).tcl > $(LANE_DIR)/logs/$(1).out 2>&1 || { tail -30 $(LANE_DIR)/logs/$(1).out; exit 1; }; \
	echo "rtu_lane $(1) took $$(( $$(date +%s) - start )) s"
endef

# $(call lane_route_stage,SCRIPT) runs a stage shared with the top.
define lane_route_stage
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@echo "rtu_lane $(1)"
	@start=$$(date +%s); \
	$(LANE_ENV) BLOCK_OPEN=$(LANE_SCRIPTS)/open.tcl BLOCK_DIR=$(LANE_DIR) BLOCK_SDC=$(LANE_SDC) \
	  PLACED_DB=$(LANE_DIR)/3_4_detail_place.odb ROUTED_DB=$(LANE_DIR)/5_2_eco_route.odb ECO_SWAPS= HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
	  ROUTE_ADJUSTMENTS='$(LANE_ROUTE_ADJUSTMENTS)' ECO_ROUNDS=$(LANE_ECO_ROUNDS) \
	  ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LANE_DIR)/logs/$(1).log \
	  $(ROUTE_SCRIPTS)/$(1).tcl > $(LANE_DIR)/logs/$(1).out 2>&1 || { tail -30 $(LANE_DIR)/logs/$(1).out; exit 1; }; \
	echo "rtu_lane $(1) took $$(( $$(date +%s) - start )) s"
endef

# KEYS
.PRECIOUS: $(foreach stage,synth floorplan scan_swap pdn global_place scan_stitch repair_timing detail_place \
  cts global_route detail_route eco eco_route final, \
  $(LANE_DIR)/keys/$(stage).key)
LANE_COMMON := $(LANE_SCRIPTS)/open.tcl $(LANE_SDC)
$(LANE_DIR)/keys/synth.key: FORCE
	$(call content_key,$(call design_files,rtu_lane) $(SYNTH_SCRIPTS) $(PROJECT_DIR)/flow/synth/rtu_lane.mk,$(SYNTH_SETTINGS))
$(LANE_DIR)/keys/floorplan.key: $(LANE_DIR)/keys/synth.key FORCE
	$(call content_key,$< $(LANE_COMMON) $(LANE_SCRIPTS)/floorplan.tcl,$(LANE_SETTINGS))
$(LANE_DIR)/keys/scan_swap.key: $(LANE_DIR)/keys/floorplan.key FORCE
	$(call content_key,$< $(LANE_COMMON) $(LANE_SCRIPTS)/scan_swap.tcl $(PROJECT_DIR)/flow/scan/scan.tcl,)
$(LANE_DIR)/keys/pdn.key: $(LANE_DIR)/keys/scan_swap.key FORCE
	$(call content_key,$< $(LANE_COMMON) $(LANE_SCRIPTS)/pdn.tcl,$(LANE_SETTINGS))
$(LANE_DIR)/keys/global_place.key: $(LANE_DIR)/keys/pdn.key FORCE
	$(call content_key,$< $(LANE_COMMON) $(LANE_SCRIPTS)/global_place.tcl,$(LANE_SETTINGS))
$(LANE_DIR)/keys/scan_stitch.key: $(LANE_DIR)/keys/global_place.key FORCE
	$(call content_key,$< $(LANE_COMMON) $(LANE_SCRIPTS)/scan_stitch.tcl $(PROJECT_DIR)/flow/scan/scan.tcl,$(LANE_SETTINGS))
$(LANE_DIR)/keys/repair_timing.key: $(LANE_DIR)/keys/scan_stitch.key FORCE
	$(call content_key,$< $(LANE_COMMON) $(LANE_SCRIPTS)/repair_timing.tcl,$(LANE_SETTINGS))
$(LANE_DIR)/keys/detail_place.key: $(LANE_DIR)/keys/repair_timing.key FORCE
	$(call content_key,$< $(LANE_COMMON) $(LANE_SCRIPTS)/detail_place.tcl,$(LANE_SETTINGS))
LANE_ROUTE_COMMON := $(LANE_COMMON) $(LANE_SCRIPTS)/open.tcl
$(LANE_DIR)/keys/cts.key: $(LANE_DIR)/keys/detail_place.key FORCE
	$(call content_key,$< $(LANE_ROUTE_COMMON) $(ROUTE_SCRIPTS)/cts.tcl,$(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS))
$(LANE_DIR)/keys/global_route.key: $(LANE_DIR)/keys/cts.key FORCE
	$(call content_key,$< $(LANE_ROUTE_COMMON) $(ROUTE_SCRIPTS)/global_route.tcl,$(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS))
$(LANE_DIR)/keys/detail_route.key: $(LANE_DIR)/keys/global_route.key FORCE
	$(call content_key,$< $(LANE_ROUTE_COMMON) $(ROUTE_SCRIPTS)/detail_route.tcl,$(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS))
$(LANE_DIR)/keys/eco.key: $(LANE_DIR)/keys/detail_route.key FORCE
	$(call content_key,$< $(LANE_ROUTE_COMMON) $(ROUTE_SCRIPTS)/eco.tcl,$(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS) $(LANE_ECO_SETTINGS))
$(LANE_DIR)/keys/eco_route.key: $(LANE_DIR)/keys/eco.key FORCE
	$(call content_key,$< $(LANE_ROUTE_COMMON) $(LANE_ECO_ROUTE_SCRIPTS),$(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS) \
	  $(LANE_ECO_SETTINGS) LANE_DRT_END_ITERATION=$(LANE_DRT_END_ITERATION) LANE_ECO_REROUTE=$(LANE_ECO_REROUTE))
$(LANE_DIR)/keys/final.key: $(LANE_DIR)/keys/eco_route.key FORCE
	$(call content_key,$< $(LANE_ROUTE_COMMON) $(ROUTE_SCRIPTS)/last_swaps.tcl $(ROUTE_SCRIPTS)/final.tcl $(ROUTE_SCRIPTS)/swap.tcl,$(LANE_SETTINGS) $(LANE_ROUTE_SETTINGS) $(LANE_ECO_SETTINGS))

# STAGES
$(LANE_SYNTH_DB): $(LANE_DIR)/keys/synth.key
	$(call synthesize,rtu_lane,synth)
$(LANE_DIR)/1_synth.v: $(LANE_SYNTH_DB)
	mkdir -p $(@D)
	cp $(dir $<)1_2_yosys.v $@
$(LANE_DIR)/2_1_floorplan.odb: $(LANE_DIR)/keys/floorplan.key | $(LANE_SYNTH_DB)
	$(call lane_stage,floorplan)
$(LANE_DIR)/2_2_scan_swap.odb: $(LANE_DIR)/keys/scan_swap.key | $(LANE_DIR)/2_1_floorplan.odb
	$(call lane_stage,scan_swap)
$(LANE_DIR)/2_3_pdn.odb: $(LANE_DIR)/keys/pdn.key | $(LANE_DIR)/2_2_scan_swap.odb
	$(call lane_stage,pdn)
$(LANE_DIR)/3_1_global_place.odb: $(LANE_DIR)/keys/global_place.key | $(LANE_DIR)/2_3_pdn.odb
	$(call lane_stage,global_place)
$(LANE_DIR)/3_2_scan_stitch.odb: $(LANE_DIR)/keys/scan_stitch.key | $(LANE_DIR)/3_1_global_place.odb
	$(call lane_stage,scan_stitch)
$(LANE_DIR)/3_3_repair_timing.odb: $(LANE_DIR)/keys/repair_timing.key | $(LANE_DIR)/3_2_scan_stitch.odb
	$(call lane_stage,repair_timing)
$(LANE_DIR)/3_4_detail_place.odb: $(LANE_DIR)/keys/detail_place.key | $(LANE_DIR)/3_3_repair_timing.odb
	$(call lane_stage,detail_place)

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/keys/cts.key | $(LANE_DIR)/3_4_detail_place.odb
	$(call lane_route_stage,cts)
$(LANE_DIR)/5_1_global_route.odb: $(LANE_DIR)/keys/global_route.key | $(LANE_DIR)/4_cts.odb
	$(call lane_route_stage,global_route)
$(LANE_DIR)/5_2_detail_route.odb: $(LANE_DIR)/keys/detail_route.key | $(LANE_DIR)/5_1_global_route.odb
	$(call lane_route_stage,detail_route)
$(LANE_DIR)/5_3_eco.tcl: $(LANE_DIR)/keys/eco.key | $(LANE_DIR)/5_2_detail_route.odb
	$(call lane_route_stage,eco)
# ROUTED ECO
# The top's routed ECO: stronger masters on the last setup paths and slow
# nets, and hold cells at inputs whose setup slack takes them, routed again
# around the wiring that stands (flow/top/eco_route.tcl). Lane-16 missed
# setup by 1.1 ps and hold by 1.2 ps at sign-off after the swaps alone.
LANE_DRT_END_ITERATION := 15
# The lane's ECO routes the whole block again (ECO_REROUTE in
# flow/top/eco_route.tcl).
LANE_ECO_REROUTE := all
LANE_ECO_ROUTE_SCRIPTS := $(PROJECT_DIR)/flow/top/eco_route.tcl $(PROJECT_DIR)/flow/top/hold_fix.tcl \
  $(ROUTE_SCRIPTS)/swap.tcl
lane_eco_route_command = ECO_STEP=$(1) $(LANE_ENV) BLOCK_OPEN=$(LANE_SCRIPTS)/open.tcl BLOCK_DIR=$(LANE_DIR) \
  ROUTE_ADJUSTMENTS='$(LANE_ROUTE_ADJUSTMENTS)' ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) \
  ECO_CHAIN_MARGIN=$(LANE_ECO_CHAIN_MARGIN) DRT_END_ITERATION=$(LANE_DRT_END_ITERATION) ECO_REROUTE=$(LANE_ECO_REROUTE) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) \
  -log $(LANE_DIR)/logs/eco_route_$(1).log $(PROJECT_DIR)/flow/top/eco_route.tcl
lane_eco_route_step = $(call lane_eco_route_command,$(1)) \
  > $(LANE_DIR)/logs/eco_route_$(1).out 2>&1 || { tail -30 $(LANE_DIR)/logs/eco_route_$(1).out; exit 1; }
$(LANE_DIR)/5_2_eco_route.odb: $(LANE_DIR)/keys/eco_route.key | $(LANE_DIR)/5_3_eco.tcl
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@echo "rtu_lane eco_route"
	@start=$$(date +%s); rm -rf $(LANE_DIR)/eco_route; \
	$(call lane_eco_route_step,plan); \
	grep -E 'FLW-005[3478]|^worst slack' $(LANE_DIR)/logs/eco_route_plan.log; \
	$(call eco_route_apply,$(LANE_DIR),$(call lane_eco_route_command,apply)); \
	grep -E 'FLW-0055' $(LANE_DIR)/logs/eco_route_apply.log; \
	echo "rtu_lane eco_route took $$(( $$(date +%s) - start )) s"
$(LANE_DIR)/6_final.odb: $(LANE_DIR)/keys/final.key | $(LANE_DIR)/5_2_eco_route.odb
	$(call lane_route_stage,last_swaps)
	$(call lane_route_stage,final)
$(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef: $(LANE_DIR)/6_final.odb

# VIEWS
# The abstract comes from the grid's database, whose outline, pins and
# blocked layers routing leaves as they are, so the top can start early.
# Each corner's Liberty view is written in a session of its own, from the
# routed database (or, for early work at the top, from LANE_VIEW_DB with no
# parasitics).
LANE_TYPICAL_LIBS := $(call lane_libraries,TT)
LANE_VIEW_DB ?= $(LANE_DIR)/6_final.odb
LANE_VIEW_SPEF ?= $(LANE_DIR)/6_final.spef
LANE_VIEW_DIR ?= $(LANE_DIR)
lane_view = @$(LANE_ENV) CORNER=$(1) LIBS='$(2)' VIEW_DB=$(LANE_VIEW_DB) VIEW_SPEF=$(LANE_VIEW_SPEF) \
  VIEW_DIR=$(LANE_VIEW_DIR) $(OPENROAD) -exit -no_init -threads $(THREADS) \
  -log $(LANE_VIEW_DIR)/views_$(1).log $(LANE_SCRIPTS)/views.tcl > $(LANE_VIEW_DIR)/views_$(1).out 2>&1 \
  || { tail -20 $(LANE_VIEW_DIR)/views_$(1).out; exit 1; }; \
  $(PYTHON) $(LANE_SCRIPTS)/derate_view.py $(LANE_VIEW_DIR)/rtu_lane_$(1).written.lib $(LANE_VIEW_DIR)/rtu_lane_$(1).lib \
  --sdc $(LANE_SDC) --libraries $(2) >> $(LANE_VIEW_DIR)/views_$(1).out 2>&1 || { tail -5 $(LANE_VIEW_DIR)/views_$(1).out; exit 1; }
.PRECIOUS: $(LANE_DIR)/keys/views.key
$(LANE_DIR)/keys/views.key: $(LANE_DIR)/keys/final.key FORCE
	$(call content_key,$< $(LANE_SDC) $(LANE_SCRIPTS)/views.tcl $(LANE_SCRIPTS)/derate_view.py,)
$(LANE_VIEW_DIR)/rtu_lane_slow.lib: $(LANE_DIR)/keys/views.key | $(LANE_VIEW_DB)
	@mkdir -p $(LANE_VIEW_DIR)
	$(call lane_view,slow,$(LANE_SLOW_LIBS))
	$(call lane_view,fast,$(LANE_FAST_LIBS))
	$(call lane_view,typical,$(LANE_TYPICAL_LIBS))
$(LANE_VIEW_DIR)/rtu_lane_fast.lib $(LANE_VIEW_DIR)/rtu_lane_typical.lib: $(LANE_VIEW_DIR)/rtu_lane_slow.lib
$(LANE_DIR)/rtu_lane.lef: $(LANE_DIR)/keys/pdn.key | $(LANE_DIR)/2_3_pdn.odb
	@$(LANE_ENV) $(OPENROAD) -exit -no_init -log $(LANE_DIR)/logs/abstract.log $(LANE_SCRIPTS)/abstract.tcl \
	  > $(LANE_DIR)/logs/abstract.out 2>&1 || { tail -20 $(LANE_DIR)/logs/abstract.out; exit 1; }

# GDS
$(LANE_DIR)/6_final.gds: $(LANE_DIR)/keys/final.key | $(LANE_DIR)/6_final.odb
	$(call stream_gds,$(LANE_DIR),rtu_lane,,)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-global-route lane-route lane-eco lane-final \
  lane-views lane-gds lane
lane-synth: $(LANE_SYNTH_DB)
lane-floorplan: $(LANE_DIR)/2_1_floorplan.odb
lane-global-place: $(LANE_DIR)/3_2_scan_stitch.odb
lane-place: $(LANE_DIR)/3_4_detail_place.odb
lane-cts: $(LANE_DIR)/4_cts.odb
lane-global-route: $(LANE_DIR)/5_1_global_route.odb
lane-route: $(LANE_DIR)/5_2_detail_route.odb
lane-eco: $(LANE_DIR)/5_3_eco.tcl
lane-final: $(LANE_DIR)/6_final.odb
lane-views: $(LANE_VIEW_DIR)/rtu_lane_slow.lib $(LANE_DIR)/rtu_lane.lef
lane-gds: $(LANE_DIR)/6_final.gds
lane: lane-views lane-gds $(LANE_DIR)/1_synth.v

# CI
# The lane is placed globally and stitched, then held to its early sign-off
# and to the floorplan and scan targets.
LANE_PLACED_DB := $(LANE_DIR)/3_2_scan_stitch.odb
.PHONY: ci-lane lane-early check-floorplan check-floorplan-selftest
ci-lane: lane-early check-floorplan
lane-early: $(LANE_PLACED_DB)
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/rtu_lane.toml --early $(LANE_PLACED_DB)

check-floorplan: $(LANE_PLACED_DB)
	cd $(PROJECT_DIR) && CHECK_DB=$(LANE_PLACED_DB) CHECK_SETTINGS=flow/lane.mk \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
check-floorplan-selftest: $(LANE_PLACED_DB)
	cd $(PROJECT_DIR) && CHECK_DB=$(LANE_PLACED_DB) scripts/check_floorplan.selftest.sh
