# Functional ECO of release 1.1 on release 1.0's routed database

.PHONY: eco-source eco-synth eco-layout eco-gds eco-bench eco-signoff eco-checks eco-handoff eco-model-check

ECO_DIR        := build/eco
ECO_SOURCE     := $(ECO_DIR)/source
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_BUILD_DIR  := $(ECO_DIR)/flow
ECO_CONFIG     := signoff/taranaki_dpd_eco.toml
ECO_PATCHES    := eco/response_credits.patch
ECO_COPIED     := rtl tb tests model
ECO_COPIED_FILES := $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'))

# Names of the ECO's cells, and its repair settings. The edit stage repairs
# on placement estimates; in run 25b the ECO's worst setup path lost 16.4 ps
# from the estimate (+15.5 ps after repair at a margin of 10) to the routed
# extraction (-0.9 ps), through weak new cells on long nets. The setup margin
# covers that loss and leaves the 10 ps that the repair aimed at.
export ECO_PREFIX    := eco_1_1_
export ECO_FIX_SETUP_MARGIN := 30
export ECO_FIX_HOLD_MARGIN  := 15
# The global placer's target for the new cells: the share of each region's
# free space that they may take. Where release 1.0 fills 60% of the sites,
# 0.35 of the other 40% keeps the region near 74% at most.
export ECO_PLACE_DENSITY    := 0.35
# Global route of the freed nets: each layer keeps the share of its tracks that
# the release flow's adjustment (ROUTE_ADJUSTMENTS) and the released wires
# leave free. Run 21's release global route used 42, 33, 17, 6, 14 and 0% of
# M2 to M7 after adjustments of 0.5, 0.4 and 0.2, so M2 keeps 0.5 x 0.58 of
# its tracks, and so on, rounded up. Passes beyond the first routing are few:
# the new cells' own crowding is left to the detailed router.
export ECO_ROUTE_ADJUSTMENTS := M2 0.71 M3 0.6 M4 0.34 M5 0.25 M6 0.31 M7 0.2
export ECO_ROUTE_PASSES      := 5
ECO_LAYOUT_SETTINGS := ECO_PREFIX ECO_FIX_SETUP_MARGIN ECO_FIX_HOLD_MARGIN ECO_PLACE_DENSITY CLOCK_CLUSTER_SIZE
ECO_TIMED = /usr/bin/time -a -o $(ECO_BUILD_DIR)/logs/stage_times.log -f '$(notdir $@) %e s %M kB'
ECO_ROUTE_SETTINGS  := ECO_ROUTE_ADJUSTMENTS ECO_ROUTE_PASSES ROUTE_END_ITERATION ANTENNA_ITERATIONS FILL_CELLS

# Patched copy of the frozen sources, with its bench cases made by its model
$(ECO_DIR)/source.hash: FORCE
	@mkdir -p $(ECO_DIR)
	$(call stage_hash,$(ECO_COPIED_FILES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) design.json $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE)/model/__pycache__
	@for patch in $(ECO_PATCHES); do \
	  echo "[eco] applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && python3 model/generate_cases.py

# Design description of the copy for sign-off, and the ECO's own sign-off
# entries, which stay empty until the ECO stage writes them
$(ECO_DIR)/design.json: $(ECO_SOURCE)/design.json flow/eco_design.py
	python3 flow/eco_design.py $(ECO_SOURCE) $@

$(ECO_BUILD_DIR)/eco_frozen.toml $(ECO_BUILD_DIR)/eco_targets.toml:
	@mkdir -p $(ECO_BUILD_DIR)
	echo "# Written by the ECO stage and after release 1.0's sign-off (mk/eco.mk); empty until then" > $@

eco-source: $(ECO_DIR)/design.json $(ECO_BUILD_DIR)/eco_frozen.toml $(ECO_BUILD_DIR)/eco_targets.toml

# Synthesis of the patched RTL by the release flow, in a make of its own
# whose synthesis rule builds this same file
ifneq ($(BUILD_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/synth.v: $(ECO_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_SOURCE)/rtl BUILD_DIR=$(ECO_SYNTH_DIR)
endif

eco-synth: $(ECO_SYNTH_DIR)/synth.v

# Registers whose inputs changed, found by simulating both netlists, and
# their cones in the patched netlist
ECO_LIBERTY := $(sort $(foreach vt,$(LOGIC_VT) $(EXTRA_VT),$(foreach family,AO INVBUF OA SIMPLE SEQ, \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(SLOW_CORNER)_nldm_*.lib*))))
ECO_MACRO_LIBERTY := $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECO_JSON = $(YOSYS) -q -p "read_liberty -lib $(ECO_LIBERTY) $(ECO_MACRO_LIBERTY); read_verilog $(1); hierarchy -top $(DESIGN_NAME); write_json $(2)"

$(ECO_BUILD_DIR)/cone.json: $(ECO_SYNTH_DIR)/synth.v $(BUILD_DIR)/synth.v flow/eco_cone.py
	@mkdir -p $(ECO_BUILD_DIR)
	$(call ECO_JSON,$(BUILD_DIR)/synth.v,$(ECO_BUILD_DIR)/released.json)
	$(call ECO_JSON,$(ECO_SYNTH_DIR)/synth.v,$(ECO_BUILD_DIR)/patched.json)
	set -o pipefail; python3 flow/eco_cone.py $(ECO_BUILD_DIR)/released.json $(ECO_BUILD_DIR)/patched.json $@ $(ECO_LIBERTY) \
	  | tee $(ECO_BUILD_DIR)/cone.log

# The edit stage reruns when the released layout, the cones or its scripts
# change, and the route stage when the edit stage or its own inputs do
$(ECO_BUILD_DIR)/eco.hash: $(BUILD_DIR)/finish.hash $(ECO_BUILD_DIR)/cone.json FORCE
	$(call stage_hash,$(BUILD_DIR)/finish.hash $(ECO_BUILD_DIR)/cone.json flow/functional_eco.tcl flow/eco_spef_filter.py flow/eco_common.tcl flow/backend.tcl flow/common.tcl,$(call settings,$(ECO_LAYOUT_SETTINGS)))

$(ECO_BUILD_DIR)/eco_route.hash: $(ECO_BUILD_DIR)/eco.hash FORCE
	$(call stage_hash,$< flow/functional_eco_route.tcl flow/eco_common.tcl flow/backend.tcl flow/common.tcl,$(call settings,$(ECO_ROUTE_SETTINGS)))

$(ECO_BUILD_DIR)/eco_placed.odb: $(ECO_BUILD_DIR)/eco.hash | $(BUILD_DIR)/final.odb
	@mkdir -p $(ECO_BUILD_DIR)/reports $(ECO_BUILD_DIR)/logs
	BUILD_DIR=$(ECO_BUILD_DIR) REPORT_DIR=$(ECO_BUILD_DIR)/reports LOG_DIR=$(ECO_BUILD_DIR)/logs \
	  ECO_START=$(BUILD_DIR)/final.odb ECO_START_SPEF=$(BUILD_DIR)/final.spef ECO_CONE=$(ECO_BUILD_DIR)/cone.json \
	  ECO_START_CHAINS=$(REPORT_DIR)/scan_chains.rpt \
	  ECO_SETUP_MARGIN=$(ECO_FIX_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_FIX_HOLD_MARGIN) \
	  $(ECO_TIMED) $(OPENROAD_RUN) -log $(ECO_BUILD_DIR)/logs/eco.log flow/functional_eco.tcl

$(ECO_BUILD_DIR)/final.odb: $(ECO_BUILD_DIR)/eco_route.hash $(ECO_BUILD_DIR)/eco_placed.odb
	BUILD_DIR=$(ECO_BUILD_DIR) REPORT_DIR=$(ECO_BUILD_DIR)/reports LOG_DIR=$(ECO_BUILD_DIR)/logs \
	  $(ECO_TIMED) $(OPENROAD_RUN) -log $(ECO_BUILD_DIR)/logs/eco_route.log flow/functional_eco_route.tcl

# Stream an ECO build's final DEF to GDS
define stream_gds
	klayout -b -zz -rd in_def=$(1)/final.def -rd out=$(1)/final.gds \
	  -rd platform=$(PLATFORM_DIR) -rd vts="$(LOGIC_VT) $(EXTRA_VT)" -rd macros="$(MACRO_MASTERS)" \
	  -rd empty="$(GDS_EMPTY_CELLS)" -r scripts/stream_gds.py 2>&1 | tee $(1)/logs/gds.log
	@test -s $(1)/final.gds && ! grep -q '^ERROR' $(1)/logs/gds.log
endef

$(ECO_BUILD_DIR)/final.gds: $(ECO_BUILD_DIR)/final.odb
	$(call stream_gds,$(ECO_BUILD_DIR))

eco-layout: $(ECO_BUILD_DIR)/final.odb
eco-gds: $(ECO_BUILD_DIR)/final.gds

# Sign-off function checks of the patched copy, as CI runs them
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_bench -j $(THREADS)

# Own checks on the ECO's final layout and netlist, each run even when an
# earlier one fails. Benches and cases come from the patched copy.
ECO_CASES := $(ECO_SOURCE)/tests/cases
ECO_OWN_CHECKS := eco-mode-timing eco-clock-report eco-cell-check eco-switchover eco-reset-x eco-latency \
                  eco-scan-shift eco-port-registers eco-handoff
.PHONY: $(ECO_OWN_CHECKS)

# Slack of each mode in a session of its own; in mode W the worst setup path
# must no longer start at an input port
eco-mode-timing:
	@mkdir -p $(ECO_BUILD_DIR)/logs
	status=0; \
	for mode in func_w func_n shift; do \
	  TIMING_DATABASE=$(ECO_BUILD_DIR)/final.odb TIMING_SPEF=$(ECO_BUILD_DIR)/final.spef TIMING_MODE=$$mode \
	  TIMING_PORT_START=$$([ $$mode = func_w ] && echo fail || echo report) REPORT_DIR=$(ECO_BUILD_DIR)/reports \
	  $(OPENROAD_RUN) -log $(ECO_BUILD_DIR)/logs/timing_$$mode.log scripts/mode_timing.tcl || status=1; \
	done; \
	exit $$status

eco-clock-report:
	python3 scripts/clock_report.py --build $(ECO_BUILD_DIR) --database final.odb --spef final.spef

eco-cell-check:
	$(OPENROAD) -python -no_splash -exit scripts/check_cells.py $(ECO_BUILD_DIR) final.odb flow/config.mk $(BUILD_DIR)/4_scan.odb

eco-switchover:
	python3 scripts/run_switchover.py --netlist $(ECO_BUILD_DIR)/final.v --case $(ECO_CASES)/switchover

eco-reset-x:
	python3 scripts/run_reset_x.py --netlist $(ECO_BUILD_DIR)/final.v

eco-latency:
	python3 scripts/check_latency.py $(ECO_BUILD_DIR)/final.v --bench $(ECO_SOURCE)/tb/taranaki_dpd_tb.sv --cases $(ECO_CASES)

eco-scan-shift:
	python3 scripts/run_scan_shift.py $(ECO_BUILD_DIR)/final.odb --report $(ECO_BUILD_DIR)/reports/scan_chains.rpt

eco-port-registers:
	PORT_DESIGN=$(ECO_BUILD_DIR)/final.odb REPORT_DIR=$(ECO_BUILD_DIR)/reports \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_input_registers.tcl

# Hand-off views and the model check from the ECO database. The database is
# taken as it is, so that make does not rebuild it with the release flow.
eco-handoff:
	$(MAKE) --no-print-directory -o $(ECO_BUILD_DIR)/final.odb handoff model-check \
	  BUILD_DIR=$(ECO_BUILD_DIR) SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-checks: $(ECO_BUILD_DIR)/final.gds eco-source
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "[eco] $$check failed"; status=1; }; \
	done; \
	exit $$status

# Sign-off of the ECO, recorded in runs/signoff.csv beside release 1.0, with
# the own checks beside it in a log of their own. Its setup target comes from
# release 1.0's sign-off of the same build, which must have run. A second
# run then takes the release bars (nothing may be open, and the figures must
# match the record), so that one make signoff also gives release 1.1's
# release verdict. The command refuses --record and --release in one run.
ECO_CHECK_LOG := $(ECO_DIR)/eco_checks.log
eco-signoff: $(ECO_BUILD_DIR)/final.gds eco-source
	python3 flow/eco_targets.py build/signoff_full/report.json $(ECO_BUILD_DIR)/eco_targets.toml
	status=0; \
	echo "[eco] own checks beside the ECO's sign-off, log $(ECO_CHECK_LOG)"; \
	$(MAKE) --no-print-directory eco-checks > $(ECO_CHECK_LOG) 2>&1 & checks=$$!; \
	signoff run $(ECO_CONFIG) --out build/signoff_eco --record -j $(THREADS) || status=1; \
	signoff run $(ECO_CONFIG) --out build/signoff_eco_release --release -j $(THREADS) || status=1; \
	if wait $$checks; then echo "[eco] own checks passed"; else echo "[eco] own checks failed, see $(ECO_CHECK_LOG)"; status=1; fi; \
	grep -E '^\[eco\]|PASS|FAIL|failed' $(ECO_CHECK_LOG) | tail -n 60; \
	exit $$status
