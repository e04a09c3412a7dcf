# SIGN-OFF
# Every level is rebuilt to GDS and judged by the signoff command, the lane
# first, since the top's run reads the lane's. Our own checks follow.
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-lane signoff-top own-checks
signoff-lane: lane-views lane-gds $(LANE_DIR)/1_synth.v
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/rtu_lane.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-lane top-gds $(TOP_DIR)/1_synth.v
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/rtu_top.toml -j $(SIGNOFF_CORES)

signoff: signoff-top
	$(MAKE) --no-print-directory -k own-checks

# OWN CHECKS
# The targets that signoff does not measure, each with its self-test. Flat
# timing reads the final netlists and parasitics of both sign-off runs.
own-checks: check-reset-x check-reset-x-selftest check-targets-lane check-targets-top \
  check-targets-selftest check-scan-lane check-scan-lane-selftest check-scan-top \
  check-outline check-outline-selftest check-views-derate flat-timing flat-timing-selftest
