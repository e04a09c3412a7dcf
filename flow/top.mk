TOP_DIR := $(BUILD_DIR)/rtu_top
TOP_PROTO_DIR := $(BUILD_DIR)/rtu_top_proto
TOP_SCRIPTS := $(PROJECT_DIR)/flow/top
TOP_SDC := $(PROJECT_DIR)/constraints/rtu_top.func.sdc

# INPUTS
# The top's netlist comes from synthesis with the lane as a black box, and
# the lane's views from its placed database. Both are built by their own
# targets (top-synth, lane-place); the top's stages only read them and stop
# when one is missing.
TOP_NETLIST ?= $(BUILD_DIR)/synth/rtu_top/results/asap7/rtu_top/base/1_2_yosys.v
TOP_LANE_DB ?= $(LANE_DIR)/3_4_detail_place.odb

# LIBRARIES
top_libraries = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
TOP_SLOW_LIBS := $(call top_libraries,SS)
TOP_FAST_LIBS := $(call top_libraries,FF)
TOP_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# STAND-IN LANE
# Until the lane is placed, the top is developed on an abstract of the
# planned tile with the lane's real ports.
TOP_LANE_PLAN_WIDTH := 80.4
TOP_LANE_PLAN_HEIGHT := 93.2

# PLACEMENT
TOP_PLACE_DENSITY := 0.60

# ROUTING
# Signals stay on M1 to M7; M8 and M9 carry only the grid.
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_MIN_CLOCK_LAYER := M4

TOP_SETTINGS := $(foreach name,PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER, \
  TOP_$(name)='$(TOP_$(name))')
TOP_ENV := env PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TOP_TECH_LEF) SC_LEFS='$(TOP_CELL_LEFS)' \
  SLOW_LIBS='$(TOP_SLOW_LIBS)' THREADS=$(THREADS) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(TOP_MIN_CLOCK_LAYER)

# $(call top_run,NAME,LOG,SCRIPT,SETTINGS) runs one OpenROAD session.
define top_run
	@mkdir -p $(dir $(2))
	@echo "rtu_top $(1)"
	@start=$$(date +%s); \
	$(TOP_ENV) $(4) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(2) $(3) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }; \
	echo "rtu_top $(1) took $$(( $$(date +%s) - start )) s"
endef

# LANE VIEWS
# Each corner's Liberty view is written in a session of its own.
TOP_LANE_VIEWS := $(TOP_DIR)/lane
top_lane_view = $(call top_run,lane view $(1),$(TOP_LANE_VIEWS)/$(1).log,$(TOP_SCRIPTS)/lane_views.tcl, \
  CORNER=$(1) LIBS='$(2)' LANE_DB=$(TOP_LANE_DB) LANE_SDC=$(LANE_SDC) VIEW_DIR=$(TOP_LANE_VIEWS))
$(TOP_DIR)/keys/lane_views.key: FORCE
	$(call content_key,$(TOP_LANE_DB) $(LANE_SDC) $(TOP_SCRIPTS)/lane_views.tcl,)
$(TOP_LANE_VIEWS)/rtu_lane_slow.lib: $(TOP_DIR)/keys/lane_views.key
	$(call top_lane_view,slow,$(TOP_SLOW_LIBS))
$(TOP_LANE_VIEWS)/rtu_lane.lef: $(TOP_LANE_VIEWS)/rtu_lane_slow.lib
$(TOP_LANE_VIEWS)/rtu_lane_fast.lib: $(TOP_DIR)/keys/lane_views.key
	$(call top_lane_view,fast,$(TOP_FAST_LIBS))

# STAND-IN VIEWS
TOP_PROTO_VIEWS := $(TOP_PROTO_DIR)/lane
$(TOP_PROTO_VIEWS)/rtu_lane_ports.v: $(PROJECT_DIR)/designs/rtu_lane.json
	@mkdir -p $(@D)
	yosys -q -l $(TOP_PROTO_VIEWS)/ports.log \
	  -p 'read_slang $(call design_files,rtu_lane) --top rtu_lane; hierarchy -top rtu_lane' \
	  -p 'blackbox rtu_lane; write_verilog -noattr -blackboxes $@'
$(TOP_PROTO_VIEWS)/rtu_lane_slow.lib: $(TOP_PROTO_VIEWS)/rtu_lane_ports.v $(TOP_SCRIPTS)/lane_stand_in.tcl
	$(call top_run,stand-in lane,$(TOP_PROTO_VIEWS)/stand_in.log,$(TOP_SCRIPTS)/lane_stand_in.tcl, \
	  LANE_PORTS=$< LANE_PLAN_WIDTH=$(TOP_LANE_PLAN_WIDTH) LANE_PLAN_HEIGHT=$(TOP_LANE_PLAN_HEIGHT) \
	  OUT_DIR=$(TOP_PROTO_VIEWS))
$(TOP_PROTO_VIEWS)/rtu_lane.lef: $(TOP_PROTO_VIEWS)/rtu_lane_slow.lib

# STAGES
# $(call top_flow,DIR,VIEWS) gives the floorplan, grid and placement of the
# top in DIR with the lane's views from VIEWS.
define top_flow
$(1)/keys/floorplan.key: $(2)/rtu_lane.lef FORCE
	$$(call content_key,$(TOP_NETLIST) $(2)/rtu_lane.lef $(TOP_SCRIPTS)/floorplan.tcl,)
$(1)/keys/pdn.key: $(1)/keys/floorplan.key FORCE
	$$(call content_key,$$< $(TOP_SCRIPTS)/pdn.tcl,)
$(1)/keys/place.key: $(1)/keys/pdn.key $(2)/rtu_lane_slow.lib FORCE
	$$(call content_key,$$< $(2)/rtu_lane_slow.lib $(TOP_SDC) $(TOP_SCRIPTS)/place.tcl,$(TOP_SETTINGS))

$(1)/1_floorplan.odb: $(1)/keys/floorplan.key
	$$(call top_run,floorplan,$(1)/logs/floorplan.log,$(TOP_SCRIPTS)/floorplan.tcl, \
	  LANE_LEF=$(2)/rtu_lane.lef OUT_DIR=$(1))
	@grep '^OUTLINE' $(1)/logs/floorplan.log
$(1)/2_pdn.odb: $(1)/keys/pdn.key | $(1)/1_floorplan.odb
	$$(call top_run,pdn,$(1)/logs/pdn.log,$(TOP_SCRIPTS)/pdn.tcl, \
	  LANE_LEF=$(2)/rtu_lane.lef OUT_DIR=$(1))
$(1)/3_place.odb: $(1)/keys/place.key | $(1)/2_pdn.odb
	$$(call top_run,place,$(1)/logs/place.log,$(TOP_SCRIPTS)/place.tcl, \
	  LANE_LEF=$(2)/rtu_lane.lef LANE_LIB=$(2)/rtu_lane_slow.lib OUT_DIR=$(1))
	@grep -A2 '^Design area' $(1)/logs/place.log
endef
$(eval $(call top_flow,$(TOP_DIR),$(TOP_LANE_VIEWS)))
$(eval $(call top_flow,$(TOP_PROTO_DIR),$(TOP_PROTO_VIEWS)))

.PHONY: top-lane-views top-floorplan top-pdn top-place top-proto-lane top-proto
top-lane-views: $(TOP_LANE_VIEWS)/rtu_lane.lef $(TOP_LANE_VIEWS)/rtu_lane_fast.lib
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-proto-lane: $(TOP_PROTO_VIEWS)/rtu_lane.lef
top-proto: $(TOP_PROTO_DIR)/3_place.odb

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
TOP_CHECK_DB ?= $(TOP_DIR)/3_place.odb
CHECK_OUTLINE = cd $(PROJECT_DIR) && CHECK_DB=$(TOP_CHECK_DB) CHECK_MAX_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  $(OPENROAD) -exit -no_init
.PHONY: check-outline check-outline-selftest
check-outline: $(TOP_CHECK_DB)
	$(CHECK_OUTLINE) scripts/check_outline.tcl
check-outline-selftest: $(TOP_CHECK_DB)
	$(CHECK_OUTLINE) scripts/check_outline.selftest.tcl
