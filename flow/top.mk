TOP_DIR := $(BUILD_DIR)/rtu_top
TOP_SCRIPTS := $(PROJECT_DIR)/flow/top
TOP_SDC := $(PROJECT_DIR)/constraints/rtu_top.func.sdc

# INPUTS
# The top's netlist comes from synthesis with the lane as a black box, and
# the lane's abstract and timing views from its routed database.
TOP_NETLIST ?= $(BUILD_DIR)/synth/rtu_top/results/asap7/rtu_top/base/1_2_yosys.v
TOP_LANE_LEF := $(LANE_DIR)/rtu_lane.lef
TOP_LANE_VIEWS ?= $(LANE_DIR)
TOP_LANE_LIBS := $(addprefix $(TOP_LANE_VIEWS)/,rtu_lane_slow.lib rtu_lane_fast.lib)

# LIBRARIES
top_libraries = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
TOP_SLOW_LIBS := $(call top_libraries,SS)
TOP_FAST_LIBS := $(call top_libraries,FF)

# FLOORPLAN
# The outline fixed at RTL freeze, width and height in um.
TOP_OUTLINE := 867.672 667.440

# PLACEMENT
TOP_PLACE_DENSITY := 0.60

# CLOCK GATES
# A clock gate drives at most this many registers after cloning.
TOP_GATE_SINKS := 48

# CLOCK TREE, ROUTING AND REPAIR
# The lanes take M1 to M5 under them, so the hub-to-lane nets climb to M6
# and M7 over the tiles. Those carry no pin access and keep all their
# tracks: with 0.20 held back, top-8's trial global route overflowed by
# 39,850 units on M6, and by 14,622 with none held back.
TOP_HOLD_MARGIN := 10
TOP_ROUTE_ADJUSTMENTS := M2 0.45 M3 0.35 M4-M5 0.20

# ECO
TOP_ECO_ROUNDS := 10
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_CHAIN_MARGIN := 10
TOP_ECO_SETTINGS := TOP_ECO_ROUNDS=$(TOP_ECO_ROUNDS) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_CHAIN_MARGIN=$(TOP_ECO_CHAIN_MARGIN)

# ROUTING
# Signals stay on M1 to M7; M8 and M9 carry only the grid. The detailed
# router stops after this pass (counted from 0) with what is left.
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_MIN_CLOCK_LAYER := M4
TOP_DRT_END_ITERATION := 15
# The top's routed ECO routes again only the nets that it touches and their
# neighbours' (ECO_REROUTE in flow/top/eco_route.tcl).
TOP_ECO_REROUTE := nets

TOP_SETTINGS := $(foreach name,PLACE_DENSITY GATE_SINKS HOLD_MARGIN ROUTE_ADJUSTMENTS MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLOCK_LAYER,TOP_$(name)='$(TOP_$(name))')
TOP_ENV := env PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  SC_LEFS='$(CELL_LEFS)' SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' THREADS=$(THREADS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) OUT_DIR=$(TOP_DIR) LANE_VIEWS=$(TOP_LANE_VIEWS) TOP_OUTLINE='$(TOP_OUTLINE)' \
  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_VIEWS)/rtu_lane_slow.lib \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) GATE_SINKS=$(TOP_GATE_SINKS) MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(TOP_MIN_CLOCK_LAYER) DRT_END_ITERATION=$(TOP_DRT_END_ITERATION) \
  BLOCK_OPEN=$(TOP_SCRIPTS)/open.tcl BLOCK_DIR=$(TOP_DIR) BLOCK_SDC=$(TOP_SDC) ROUTED_DB=$(TOP_DIR)/5_2_eco_route.odb ECO_SWAPS= \
  PLACED_DB=$(TOP_DIR)/3_place.odb HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  ROUTE_ADJUSTMENTS='$(TOP_ROUTE_ADJUSTMENTS)' ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_CHAIN_MARGIN=$(TOP_ECO_CHAIN_MARGIN) ECO_REROUTE=$(TOP_ECO_REROUTE)

# $(call top_stage,NAME,SCRIPT) runs one stage in a fresh OpenROAD session.
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "rtu_top $(1)"
	@start=$$(date +%s); \
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP_DIR)/logs/$(1).log $(2) \
	  > $(TOP_DIR)/logs/$(1).out 2>&1 || { tail -30 $(TOP_DIR)/logs/$(1).out; exit 1; }; \
	echo "rtu_top $(1) took $$(( $$(date +%s) - start )) s"
endef

# KEYS
TOP_STAGES := floorplan scan_swap pdn place cts global_route hold detail_route eco eco_route final
.PRECIOUS: $(foreach stage,$(TOP_STAGES),$(TOP_DIR)/keys/$(stage).key)
$(TOP_DIR)/keys/floorplan.key: $(TOP_NETLIST) $(TOP_LANE_LEF) FORCE
	$(call content_key,$(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_SCRIPTS)/floorplan.tcl,TOP_OUTLINE=$(TOP_OUTLINE))
$(TOP_DIR)/keys/scan_swap.key: $(TOP_DIR)/keys/floorplan.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/scan_swap.tcl $(PROJECT_DIR)/flow/scan/scan.tcl,)
$(TOP_DIR)/keys/pdn.key: $(TOP_DIR)/keys/scan_swap.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/pdn.tcl,)
$(TOP_DIR)/keys/place.key: $(TOP_DIR)/keys/pdn.key $(TOP_LANE_LIBS) FORCE
	$(call content_key,$< $(TOP_LANE_LIBS) $(TOP_SDC) $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/clock_gates.tcl \
	  $(PROJECT_DIR)/flow/scan/scan.tcl,$(TOP_SETTINGS))
TOP_ROUTE_COMMON := $(TOP_SDC) $(TOP_SCRIPTS)/open.tcl
$(TOP_DIR)/keys/cts.key: $(TOP_DIR)/keys/place.key FORCE
	$(call content_key,$< $(TOP_ROUTE_COMMON) $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/clock_balance.tcl,$(TOP_SETTINGS))
$(TOP_DIR)/keys/global_route.key: $(TOP_DIR)/keys/cts.key FORCE
	$(call content_key,$< $(TOP_ROUTE_COMMON) $(TOP_SCRIPTS)/global_route.tcl $(TOP_SCRIPTS)/routes.tcl \
	  $(TOP_SCRIPTS)/clock_balance.tcl,$(TOP_SETTINGS))
$(TOP_DIR)/keys/hold.key: $(TOP_DIR)/keys/global_route.key FORCE
	$(call content_key,$< $(TOP_ROUTE_COMMON) $(TOP_SCRIPTS)/hold.tcl $(TOP_SCRIPTS)/routes.tcl \
	  $(TOP_SCRIPTS)/hold_fix.tcl,$(TOP_SETTINGS))
$(TOP_DIR)/keys/detail_route.key: $(TOP_DIR)/keys/hold.key FORCE
	$(call content_key,$< $(TOP_ROUTE_COMMON) $(TOP_SCRIPTS)/detail_route.tcl,$(TOP_SETTINGS) TOP_DRT_END_ITERATION=$(TOP_DRT_END_ITERATION))
$(TOP_DIR)/keys/eco_route.key: $(TOP_DIR)/keys/eco.key FORCE
	$(call content_key,$< $(TOP_ROUTE_COMMON) $(TOP_SCRIPTS)/eco_route.tcl $(TOP_SCRIPTS)/hold_fix.tcl $(ROUTE_SCRIPTS)/swap.tcl,$(TOP_SETTINGS) \
	  $(TOP_ECO_SETTINGS) TOP_DRT_END_ITERATION=$(TOP_DRT_END_ITERATION) TOP_ECO_REROUTE=$(TOP_ECO_REROUTE))
$(TOP_DIR)/keys/eco.key: $(TOP_DIR)/keys/detail_route.key FORCE
	$(call content_key,$< $(TOP_ROUTE_COMMON) $(ROUTE_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/eco.tcl,$(TOP_SETTINGS) $(TOP_ECO_SETTINGS))
$(TOP_DIR)/keys/final.key: $(TOP_DIR)/keys/eco_route.key FORCE
	$(call content_key,$< $(TOP_ROUTE_COMMON) $(ROUTE_SCRIPTS)/last_swaps.tcl $(ROUTE_SCRIPTS)/final.tcl $(ROUTE_SCRIPTS)/swap.tcl,$(TOP_SETTINGS) $(TOP_ECO_SETTINGS))

# STAGES
$(TOP_DIR)/1_synth.v: $(TOP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/keys/floorplan.key
	$(call top_stage,floorplan,$(TOP_SCRIPTS)/floorplan.tcl)
	@grep '^OUTLINE' $(TOP_DIR)/logs/floorplan.log
$(TOP_DIR)/1_scan_swap.odb: $(TOP_DIR)/keys/scan_swap.key | $(TOP_DIR)/1_floorplan.odb
	$(call top_stage,scan_swap,$(TOP_SCRIPTS)/scan_swap.tcl)
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/keys/pdn.key | $(TOP_DIR)/1_scan_swap.odb
	$(call top_stage,pdn,$(TOP_SCRIPTS)/pdn.tcl)
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/keys/place.key | $(TOP_DIR)/2_pdn.odb
	$(call top_stage,place,$(TOP_SCRIPTS)/place.tcl)
	@grep -A2 '^Design area' $(TOP_DIR)/logs/place.log
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/keys/cts.key | $(TOP_DIR)/3_place.odb
	$(call top_stage,cts,$(TOP_SCRIPTS)/cts.tcl)
$(TOP_DIR)/5_0_global_route.odb: $(TOP_DIR)/keys/global_route.key | $(TOP_DIR)/4_cts.odb
	$(call top_stage,global_route,$(TOP_SCRIPTS)/global_route.tcl)
# The hold stage plans in sessions that time the routes and edits in
# sessions that time nothing (flow/top/hold_fix.tcl): three rounds of
# chains, a fourth that only gives cells back for setup, then the report.
top_hold_step = HOLD_STEP=$(1) HOLD_ROUND=$(2) HOLD_CHAIN=$(3) $(TOP_ENV) $(OPENROAD) -exit -no_init \
  -threads $(THREADS) -log $(TOP_DIR)/logs/hold_$(1)_$(2).log $(TOP_SCRIPTS)/hold.tcl \
  > $(TOP_DIR)/logs/hold_$(1)_$(2).out 2>&1 || { tail -30 $(TOP_DIR)/logs/hold_$(1)_$(2).out; exit 1; }
$(TOP_DIR)/5_1_global_route.odb: $(TOP_DIR)/keys/hold.key | $(TOP_DIR)/5_0_global_route.odb
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "rtu_top hold"
	@start=$$(date +%s); rm -rf $(TOP_DIR)/hold; mkdir -p $(TOP_DIR)/hold; \
	cp $(TOP_DIR)/5_0_global_route.odb $(TOP_DIR)/hold/current.odb; \
	for round in 1 2 3 4; do \
	  chain=$$([ $$round -lt 4 ] && echo 1 || echo 0); \
	  $(call top_hold_step,plan,$$round,$$chain); \
	  grep 'FLW-0040' $(TOP_DIR)/logs/hold_plan_$$round.log; \
	  [ "$$(cat $(TOP_DIR)/hold/edits)" -gt 0 ] || break; \
	  $(call top_hold_step,apply,$$round,$$chain); \
	done; \
	$(call top_hold_step,report,0,0); \
	grep -E 'FLW-004[24]|^worst slack|^tns' $(TOP_DIR)/logs/hold_report_0.log; \
	echo "rtu_top hold took $$(( $$(date +%s) - start )) s"
$(TOP_DIR)/5_2_detail_route.odb: $(TOP_DIR)/keys/detail_route.key | $(TOP_DIR)/5_1_global_route.odb
	$(call top_stage,detail_route,$(TOP_SCRIPTS)/detail_route.tcl)
$(TOP_DIR)/5_3_eco.tcl: $(TOP_DIR)/keys/eco.key | $(TOP_DIR)/5_2_detail_route.odb
	$(call top_stage,eco,$(TOP_SCRIPTS)/eco.tcl)
# The routed ECO plans in a session that times and edits in one that does
# not (flow/top/eco_route.tcl).
top_eco_route_command = ECO_STEP=$(1) $(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) \
  -log $(TOP_DIR)/logs/eco_route_$(1).log $(TOP_SCRIPTS)/eco_route.tcl
top_eco_route_step = $(call top_eco_route_command,$(1)) \
  > $(TOP_DIR)/logs/eco_route_$(1).out 2>&1 || { tail -30 $(TOP_DIR)/logs/eco_route_$(1).out; exit 1; }
$(TOP_DIR)/5_2_eco_route.odb: $(TOP_DIR)/keys/eco_route.key | $(TOP_DIR)/5_3_eco.tcl
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "rtu_top eco_route"
	@start=$$(date +%s); rm -rf $(TOP_DIR)/eco_route; \
	$(call top_eco_route_step,plan); \
	grep -E 'FLW-005[3478]|^worst slack' $(TOP_DIR)/logs/eco_route_plan.log; \
	$(call eco_route_apply,$(TOP_DIR),$(call top_eco_route_command,apply)); \
	grep -E 'FLW-0055' $(TOP_DIR)/logs/eco_route_apply.log; \
	echo "rtu_top eco_route took $$(( $$(date +%s) - start )) s"
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/keys/final.key | $(TOP_DIR)/5_2_eco_route.odb
	$(call top_stage,last_swaps,$(ROUTE_SCRIPTS)/last_swaps.tcl)
	$(call top_stage,final,$(ROUTE_SCRIPTS)/final.tcl)
$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb

# GDS
# The lanes' layout is merged from the lane's own GDS.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/keys/final.key $(LANE_DIR)/6_final.gds | $(TOP_DIR)/6_final.odb
	$(call stream_gds,$(TOP_DIR),rtu_top,$(TOP_LANE_LEF),$(LANE_DIR)/6_final.gds)

# VIEWS
# The abstract blocks the L and leaves the notch to the chip. Each corner's
# Liberty view is written in a session of its own, with the lanes timed by
# their view of the same corner, from the routed database and its SPEF (or,
# for early work, from TOP_VIEW_DB with TOP_VIEW_SPEF empty, which estimates
# the parasitics).
TOP_TYPICAL_LIBS := $(call top_libraries,TT)
TOP_VIEW_DB ?= $(TOP_DIR)/6_final.odb
TOP_VIEW_SPEF ?= $(TOP_DIR)/6_final.spef
TOP_VIEW_DIR ?= $(TOP_DIR)
TOP_LANE_VIEW_LIBS := $(addprefix $(TOP_LANE_VIEWS)/,rtu_lane_slow.lib rtu_lane_fast.lib rtu_lane_typical.lib)
top_view = @$(TOP_ENV) CORNER=$(1) LIBS='$(2)' VIEW_DB=$(TOP_VIEW_DB) VIEW_SPEF=$(TOP_VIEW_SPEF) \
  VIEW_DIR=$(TOP_VIEW_DIR) $(OPENROAD) -exit -no_init -threads $(THREADS) \
  -log $(TOP_VIEW_DIR)/views_$(1).log $(TOP_SCRIPTS)/views.tcl > $(TOP_VIEW_DIR)/views_$(1).out 2>&1 \
  || { tail -20 $(TOP_VIEW_DIR)/views_$(1).out; exit 1; }
.PRECIOUS: $(TOP_DIR)/keys/views.key $(TOP_DIR)/keys/abstract.key
$(TOP_DIR)/keys/views.key: $(TOP_DIR)/keys/final.key $(TOP_LANE_VIEW_LIBS) FORCE
	$(call content_key,$< $(TOP_SDC) $(TOP_SCRIPTS)/views.tcl $(TOP_LANE_VIEW_LIBS),$(TOP_VIEW_DB) $(TOP_VIEW_SPEF))
$(TOP_DIR)/keys/abstract.key: $(TOP_DIR)/keys/final.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/abstract.tcl,$(TOP_VIEW_DB))
$(TOP_VIEW_DIR)/rtu_top_slow.lib: $(TOP_DIR)/keys/views.key | $(TOP_VIEW_DB)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call top_view,slow,$(TOP_SLOW_LIBS))
	$(call top_view,fast,$(TOP_FAST_LIBS))
	$(call top_view,typical,$(TOP_TYPICAL_LIBS))
$(TOP_VIEW_DIR)/rtu_top_fast.lib $(TOP_VIEW_DIR)/rtu_top_typical.lib: $(TOP_VIEW_DIR)/rtu_top_slow.lib
$(TOP_VIEW_DIR)/rtu_top.lef: $(TOP_DIR)/keys/abstract.key | $(TOP_VIEW_DB)
	@mkdir -p $(TOP_VIEW_DIR)
	@$(TOP_ENV) VIEW_DB=$(TOP_VIEW_DB) VIEW_DIR=$(TOP_VIEW_DIR) $(OPENROAD) -exit -no_init \
	  -log $(TOP_VIEW_DIR)/abstract.log $(TOP_SCRIPTS)/abstract.tcl > $(TOP_VIEW_DIR)/abstract.out 2>&1 \
	  || { tail -20 $(TOP_VIEW_DIR)/abstract.out; exit 1; }

.PHONY: top-views
top-views: $(TOP_VIEW_DIR)/rtu_top_slow.lib $(TOP_VIEW_DIR)/rtu_top.lef

# FEED POINTS
# The grid's feed points are committed for the sign-off configuration, since
# they follow the outline, which is fixed.
.PHONY: top-sources
top-sources: $(TOP_DIR)/2_pdn.odb
	cp $(TOP_DIR)/power_sources.toml $(PROJECT_DIR)/signoff/rtu_top.sources.toml

.PHONY: top-floorplan top-pdn top-place top-cts top-global-route top-route top-eco-route top-eco top-final top-gds top
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-global-route: $(TOP_DIR)/5_1_global_route.odb
top-route: $(TOP_DIR)/5_2_detail_route.odb
top-eco: $(TOP_DIR)/5_3_eco.tcl
top-eco-route: $(TOP_DIR)/5_2_eco_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
top: top-gds top-views $(TOP_DIR)/1_synth.v

# PICTURE
# The layout is drawn at full size and halved for the record, which keeps the
# cells visible as a texture in a small file.
TOP_PICTURE_DB ?= $(TOP_DIR)/3_place.odb
.PHONY: top-picture
top-picture: $(TOP_PICTURE_DB)
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TOP_PICTURE_DB) \
	  PICTURE=$(dir $(TOP_PICTURE_DB))layout.png $(OPENROAD) -exit -no_init flow/top/picture.tcl
	convert $(dir $(TOP_PICTURE_DB))layout.png -resize 50% -colors 32 PNG8:$(PROJECT_DIR)/runs/top_floorplan.png

# OUTLINE CHECK
# The placed top against the floorplan targets, and a run that must show the
# check failing on each broken target.
TOP_CHECK_DB ?= $(TOP_DIR)/6_final.odb
CHECK_OUTLINE = cd $(PROJECT_DIR) && CHECK_DB=$(TOP_CHECK_DB) CHECK_MAX_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  $(OPENROAD) -exit -no_init
.PHONY: check-outline check-outline-selftest
check-outline: $(TOP_CHECK_DB)
	$(CHECK_OUTLINE) scripts/check_outline.tcl
check-outline-selftest: $(TOP_CHECK_DB)
	$(CHECK_OUTLINE) scripts/check_outline.selftest.tcl
