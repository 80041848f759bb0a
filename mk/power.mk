# Power recovery ECO of release 1.2 on release 1.1's routed database

.PHONY: power-layout power-gds power-checks power-signoff power-breakdowns power-traces port-timings

POWER_DIR       := build/power_eco
POWER_BUILD_DIR := $(POWER_DIR)/flow
POWER_CONFIG    := signoff/taranaki_dpd_power.toml

# Floors of the edit stage, in ps. Setup keeps 5 ps above release 1.2's goal
# of 5 ps in mode W: in run 31 a path none of whose nets was routed again
# (u_amplitude.stage8_entry_step[8]) lost 4.7 ps from the edit to the routed
# extraction (9.0 to 4.3 ps), through 0.4 fF more coupling on a register output
# beside rerouted nets, and release 1.2 missed its goal with +4.3 ps.
# Hold keeps the goal of 10 ps at FF, and a removed buffer's
# path also keeps the loss that routing took from hold after the timing ECOs,
# which was 5.4 ps in run 23 (15 to 9.6 ps) and 6.1 ps in run 28 (18 to 11.9).
# Cells are changed in batches of falling setup slack, given above the floor.
export POWER_SETUP_FLOOR     := 10
export POWER_HOLD_GOAL       := 10
export POWER_ROUTE_ALLOWANCE := 6.1
export POWER_SLACK_STEPS     := 60 30 15 5
# A removed buffer's driver takes its load and wire: in trials on run 28's
# release 1.1, a register output that took a repair buffer's load lost up to
# 49 ps once routed. Only a buffer within 10 um of its load goes, and only
# where the driver's net keeps 40 ps of setup slack above the floor.
export POWER_DRIVER_SLACK    := 40
# A smaller cell's nets are routed again: in trial 30f the worst path lost
# 7.4 ps from the edit to the routed extraction (+8.2 to +0.8 ps), through a
# buffer sized down onto 12 loads. Every pin on a smaller cell's nets keeps
# this much above the setup floor.
export POWER_RESIZE_ALLOWANCE := 8
export POWER_LOAD_DISTANCE_UM := 10
# Slew bound of the edit, in ps: the kit's 320 ps less the flow's SLEW_MARGIN
# of 20%. It holds at a removed buffer's driver, and on the nets that a
# swapped or smaller cell drives unless their slew was higher before.
export POWER_MAX_SLEW_PS     := 256
# One thread: with more, the edit's failing path lists vary between runs and it keeps other cells
POWER_EDIT_THREADS := 1
POWER_SETTINGS := POWER_SETUP_FLOOR POWER_HOLD_GOAL POWER_ROUTE_ALLOWANCE POWER_SLACK_STEPS POWER_DRIVER_SLACK \
                  POWER_LOAD_DISTANCE_UM POWER_RESIZE_ALLOWANCE \
                  POWER_MAX_SLEW_PS PLACE_DONT_USE POWER_EDIT_THREADS
POWER_TIMED = /usr/bin/time -a -o $(POWER_BUILD_DIR)/logs/stage_times.log -f '$(notdir $@) %e s %M kB'
POWER_ENV = BUILD_DIR=$(POWER_BUILD_DIR) REPORT_DIR=$(POWER_BUILD_DIR)/reports LOG_DIR=$(POWER_BUILD_DIR)/logs

# The edit stage reruns when release 1.1's layout or its own scripts change,
# and the route stage when the edit stage or its own inputs do
$(POWER_BUILD_DIR)/power.hash: $(ECO_BUILD_DIR)/eco_route.hash FORCE
	$(call stage_hash,$< flow/power_eco.tcl flow/eco_common.tcl flow/backend.tcl flow/common.tcl,$(call settings,$(POWER_SETTINGS)))

$(POWER_BUILD_DIR)/power_route.hash: $(POWER_BUILD_DIR)/power.hash FORCE
	$(call stage_hash,$< flow/functional_eco_route.tcl flow/eco_common.tcl flow/backend.tcl flow/common.tcl,$(call settings,$(ECO_ROUTE_SETTINGS)))

# The scan chains are release 1.1's, since no flop moves or changes chain
$(POWER_BUILD_DIR)/eco_placed.odb: $(POWER_BUILD_DIR)/power.hash | $(ECO_BUILD_DIR)/final.odb
	@mkdir -p $(POWER_BUILD_DIR)/reports $(POWER_BUILD_DIR)/logs
	cp $(ECO_BUILD_DIR)/reports/scan_chains.rpt $(POWER_BUILD_DIR)/reports/scan_chains.rpt
	$(POWER_ENV) POWER_START=$(ECO_BUILD_DIR)/final.odb POWER_START_SPEF=$(ECO_BUILD_DIR)/final.spef \
	  $(POWER_TIMED) $(OPENROAD) -no_init -no_splash -exit -threads $(POWER_EDIT_THREADS) \
	  -log $(POWER_BUILD_DIR)/logs/power_eco.log flow/power_eco.tcl

$(POWER_BUILD_DIR)/final.odb: $(POWER_BUILD_DIR)/power_route.hash $(POWER_BUILD_DIR)/eco_placed.odb
	$(POWER_ENV) $(POWER_TIMED) $(OPENROAD_RUN) -log $(POWER_BUILD_DIR)/logs/power_route.log flow/functional_eco_route.tcl

$(POWER_BUILD_DIR)/final.gds: $(POWER_BUILD_DIR)/final.odb
	$(call stream_gds,$(POWER_BUILD_DIR))

power-layout: $(POWER_BUILD_DIR)/final.odb
power-gds: $(POWER_BUILD_DIR)/final.gds

# Own checks on release 1.2's final layout and netlist: the ECO's own checks,
# pointed at this build, then the power of each functional mode. Its function
# and benches are release 1.1's.
POWER_CHECK_LOG := $(POWER_DIR)/power_checks.log
power-checks: $(POWER_BUILD_DIR)/final.gds eco-source
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check ECO_BUILD_DIR=$(POWER_BUILD_DIR) ECO_CONFIG=$(POWER_CONFIG) \
	    || { echo "[power] $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory power-eco-power-mode || { echo "[power] power-eco-power-mode failed"; status=1; }; \
	exit $$status

# Sign-off of release 1.2, recorded in runs/signoff.csv, then at the release
# bars, with the own checks beside it. Its goals come from release 1.1's
# recorded sign-off of the same build, which must have run.
power-signoff: $(POWER_BUILD_DIR)/final.gds eco-source
	python3 flow/power_targets.py build/signoff_eco/report.json $(POWER_BUILD_DIR)/power_targets.toml
	status=0; \
	echo "[power] own checks beside release 1.2's sign-off, log $(POWER_CHECK_LOG)"; \
	$(MAKE) --no-print-directory power-checks > $(POWER_CHECK_LOG) 2>&1 & checks=$$!; \
	signoff run $(POWER_CONFIG) --out build/signoff_power --record -j $(THREADS) || status=1; \
	signoff run $(POWER_CONFIG) --out build/signoff_power_release --release -j $(THREADS) || status=1; \
	if wait $$checks; then echo "[power] own checks passed"; else echo "[power] own checks failed, see $(POWER_CHECK_LOG)"; status=1; fi; \
	grep -E '^\[(eco|power)\]|PASS|FAIL|failed' $(POWER_CHECK_LOG) | tail -n 60; \
	exit $$status

# Power of releases 1.1 and 1.2 by unit, cell role and flavour, from their
# recorded sign-offs of the same build
power-breakdowns:
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=build/power_breakdown_1_1 \
	  POWER_DATABASE=$(ECO_BUILD_DIR)/final.odb POWER_SIGNOFF=build/signoff_eco
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=build/power_breakdown_1_2 \
	  POWER_DATABASE=$(POWER_BUILD_DIR)/final.odb POWER_SIGNOFF=build/signoff_power \
	  POWER_CHANGES="$(ECO_BUILD_DIR)/reports/eco_changes.rpt $(POWER_BUILD_DIR)/reports/eco_changes.rpt"

# Nets rerouted by releases 1.1 and 1.2, each against the database it
# starts from, by cause
power-traces:
	$(MAKE) --no-print-directory trace-reroutes
	$(MAKE) --no-print-directory trace-reroutes TRACE_START=$(ECO_BUILD_DIR)/final.odb \
	  TRACE_FINAL=$(POWER_BUILD_DIR)/final.odb TRACE_SIGNOFF=build/signoff_power/report.json

# Port paths in mode W of each release's final database
port-timings:
	for build in $(BUILD_DIR) $(ECO_BUILD_DIR) $(POWER_BUILD_DIR); do \
	  echo "[ports] $$build"; \
	  $(MAKE) --no-print-directory port-timing TIMING_DATABASE=$$build/final.odb TIMING_SPEF=$$build/final.spef \
	    > $$build/reports/port_timing.log 2>&1 || exit 1; \
	  grep '^\[ports\]' $$build/reports/port_timing.log; \
	done
