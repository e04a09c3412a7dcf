SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 6
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
ROUTE_SCRIPTS := $(PROJECT_DIR)/flow/route

# CONTENT KEYS
# $(call content_key,FILES,SETTINGS) writes the target only when the hash of
# the files' contents and the settings changes. Stages depend on these keys, so
# make reruns a stage when its inputs change and not when they are touched.
# Every generated file that a key reads is a prerequisite of the key, so that
# make builds it before the key is computed.
# Keys are listed as .PRECIOUS, so that a failed stage never deletes one.
define content_key
	@mkdir -p $(@D)
	@next=$@.$$$$; \
	{ printf '%s\n' '$(strip $(2))'; sha256sum $(1) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 > $$next; \
	if cmp -s $$next $@; then rm -f $$next; else mv $$next $@; echo "key $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ROUTED ECO APPLY
# $(call eco_route_apply,DIR,COMMAND) runs the routed ECO's apply step
# (flow/top/eco_route.tcl) up to three times. The detailed router can stop
# with DRT-1231, a pin without an access point, on a net that the ECO did
# not touch: the pins that it names are added to DIR/eco_route/access_pins,
# whose cells' neighbourhoods the next attempt routes again too.
define eco_route_apply
for attempt in 1 2 3; do \
	  if $(2) > $(1)/logs/eco_route_apply.out 2>&1; then break; fi; \
	  cp $(1)/logs/eco_route_apply.out $(1)/logs/eco_route_apply_$$attempt.out; \
	  if [ $$attempt = 3 ] || ! grep -q 'DRT-1231' $(1)/logs/eco_route_apply.out; then \
	    tail -30 $(1)/logs/eco_route_apply.out; exit 1; fi; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(1)/logs/eco_route_apply.out \
	    >> $(1)/eco_route/access_pins; \
	  echo "eco_route apply attempt $$attempt stopped on DRT-1231: $$(sort -u $(1)/eco_route/access_pins | tr '\n' ' ')"; \
	done
endef

# LIBRARIES
# The cells of both flavours, LVT first.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# GDS
# $(call stream_gds,DIR,DESIGN,LEFS,GDS) merges the cells' layouts, and those
# of any block, into the final DEF in DIR. KLayout reads the LEF paths of its
# technology file relative to the DEF's folder, so the file is made there.
define stream_gds
	@mkdir -p $(1)/logs
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(3) --reference-dir $(1)
	klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def -rd in_files="$(CELL_GDS) $(4)" \
	  -rd seal_file="" -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@if grep -i "error\|not found\|missing" $(1)/logs/gds.log; then echo "GDS of $(2) is incomplete"; rm -f $(1)/6_final.gds; exit 1; fi
endef

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQNx* and are swapped
# for SDFHx* after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ABC_AREA ?= 1
SYNTH_SETTINGS := $(SYNTH_DONT_USE) ABC_AREA=$(ABC_AREA)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS) \
  'DONT_USE_CELLS=$(SYNTH_DONT_USE)' ABC_AREA=$(ABC_AREA)
SYNTH_SCRIPTS := $(PROJECT_DIR)/flow/synth/synth.tcl $(PROJECT_DIR)/flow/synth/orfs.mk
design_files = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json))

# $(call synthesize,DESIGN,TARGET) runs the stock synthesis steps with the
# project's script into build/synth/DESIGN, starting afresh.
define synthesize
	rm -rf $(BUILD_DIR)/synth/$(1)
	mkdir -p $(BUILD_DIR)/synth/$(1)
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/synth/$(1).mk WORK_HOME=$(BUILD_DIR)/synth/$(1) $(2) \
	  > $(BUILD_DIR)/synth/$(1)/make.log 2>&1 || { tail -40 $(BUILD_DIR)/synth/$(1)/make.log; exit 1; }
	@grep -A60 "Chip area" $(BUILD_DIR)/synth/$(1)/reports/asap7/$(1)/base/synth_stat.txt | head -5
endef
