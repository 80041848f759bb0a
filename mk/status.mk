# Release 1.4: functional ECO of release 1.1 for the block status timing

.PHONY: status-source status-synth status-layout status-gds status-function status-case-check status-checks \
        status-signoff status-port-timing

STATUS_DIR       := build/status
STATUS_SOURCE    := $(STATUS_DIR)/source
STATUS_SYNTH_DIR := $(STATUS_DIR)/synth
STATUS_ROUTE_DIR := $(STATUS_DIR)/flow
STATUS_BUILD_DIR := $(STATUS_DIR)/final
STATUS_CONFIG    := signoff/taranaki_dpd_status.toml
STATUS_PATCH     := eco/status_timing.patch
STATUS_ROUTE_TIMED = /usr/bin/time -a -o $(STATUS_ROUTE_DIR)/logs/stage_times.log -f '$(notdir $@) %e s %M kB'
STATUS_TIMED = /usr/bin/time -a -o $(STATUS_BUILD_DIR)/logs/stage_times.log -f '$(notdir $@) %e s %M kB'

# The ECO's cell names differ from release 1.1's, whose cells it keeps. The
# repair margins and route settings are release 1.1's.
STATUS_PREFIX := eco_1_4_

# Release 1.1's patched copy with the status patch. The patch may change the
# RTL, the case generator and the list of bench runs, never the bench.
$(STATUS_DIR)/source.hash: $(ECO_DIR)/source.hash FORCE
	$(call stage_hash,$< $(STATUS_PATCH),$(STATUS_PATCH))

$(STATUS_SOURCE)/design.json: $(STATUS_DIR)/source.hash $(ECO_SOURCE)/design.json
	rm -rf $(STATUS_SOURCE)
	mkdir -p $(STATUS_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED) design.json) $(STATUS_SOURCE)/
	rm -rf $(STATUS_SOURCE)/model/__pycache__
	@trial=$$(patch -d $(STATUS_SOURCE) -p1 --dry-run --forward --batch < $(STATUS_PATCH) 2>&1) \
	  || { echo "$$trial"; echo "[status] $(STATUS_PATCH) does not apply to release 1.1's copy"; exit 1; }; \
	for file in $$(echo "$$trial" | sed -n 's/^checking file //p'); do \
	  case $$file in \
	    rtl/*|model/generate_cases.py|design.json) echo "[status] $(STATUS_PATCH) changes $$file";; \
	    *) echo "[status] $(STATUS_PATCH) changes $$file, which it may not"; exit 1;; \
	  esac; \
	done
	patch -d $(STATUS_SOURCE) -p1 --forward --batch --no-backup-if-mismatch < $(STATUS_PATCH)
	rm -f $(STATUS_SOURCE)/tests/cases/*.hex
	cd $(STATUS_SOURCE) && python3 model/generate_cases.py

$(STATUS_DIR)/design.json: $(STATUS_SOURCE)/design.json flow/eco_design.py
	python3 flow/eco_design.py $(STATUS_SOURCE) $@

$(STATUS_ROUTE_DIR)/eco_frozen.toml:
	@mkdir -p $(STATUS_ROUTE_DIR)
	echo "# Written by the ECO stage (mk/status.mk); empty until then" > $@

status-source: $(STATUS_DIR)/design.json $(STATUS_ROUTE_DIR)/eco_frozen.toml

# Synthesis of the patched RTL by the release flow, in a make of its own
# whose synthesis rule builds this same file
ifneq ($(BUILD_DIR),$(STATUS_SYNTH_DIR))
$(STATUS_SYNTH_DIR)/synth.v: $(STATUS_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory synth RTL_DIR=$(STATUS_SOURCE)/rtl BUILD_DIR=$(STATUS_SYNTH_DIR)
endif

status-synth: $(STATUS_SYNTH_DIR)/synth.v

# Changed registers against release 1.1's netlist, and their cones. The
# random patterns seldom meet a START or a STATUS read, which need a full
# address and opcode match, so the registers behind them are named: the start
# pulse, the stage 8 status code and bits 7:0 of the stage 8 read data.
STATUS_CONE_FORCE := u_config\.(start|slot_status\[(18|19|20)\]|slot_data\[19[2-9]\])_reg
$(STATUS_ROUTE_DIR)/cone.json: $(STATUS_SYNTH_DIR)/synth.v $(ECO_SYNTH_DIR)/synth.v flow/eco_cone.py
	@mkdir -p $(STATUS_ROUTE_DIR)
	$(call ECO_JSON,$(ECO_SYNTH_DIR)/synth.v,$(STATUS_ROUTE_DIR)/released.json)
	$(call ECO_JSON,$(STATUS_SYNTH_DIR)/synth.v,$(STATUS_ROUTE_DIR)/patched.json)
	set -o pipefail; python3 flow/eco_cone.py --force '$(STATUS_CONE_FORCE)' $(STATUS_ROUTE_DIR)/released.json \
	  $(STATUS_ROUTE_DIR)/patched.json $@ $(ECO_LIBERTY) | tee $(STATUS_ROUTE_DIR)/cone.log

# Edit and route stages of the functional ECO on release 1.1's database
$(STATUS_ROUTE_DIR)/eco.hash: $(ECO_BUILD_DIR)/eco_route.hash $(STATUS_ROUTE_DIR)/cone.json FORCE
	$(call stage_hash,$< $(STATUS_ROUTE_DIR)/cone.json flow/functional_eco.tcl flow/eco_spef_filter.py flow/eco_common.tcl flow/backend.tcl flow/common.tcl,$(call settings,STATUS_PREFIX $(ECO_LAYOUT_SETTINGS)))

$(STATUS_ROUTE_DIR)/eco_route.hash: $(STATUS_ROUTE_DIR)/eco.hash FORCE
	$(call stage_hash,$< flow/functional_eco_route.tcl flow/eco_common.tcl flow/backend.tcl flow/common.tcl,$(call settings,$(ECO_ROUTE_SETTINGS)))

$(STATUS_ROUTE_DIR)/eco_placed.odb: $(STATUS_ROUTE_DIR)/eco.hash | $(ECO_BUILD_DIR)/final.odb
	@mkdir -p $(STATUS_ROUTE_DIR)/reports $(STATUS_ROUTE_DIR)/logs
	BUILD_DIR=$(STATUS_ROUTE_DIR) REPORT_DIR=$(STATUS_ROUTE_DIR)/reports LOG_DIR=$(STATUS_ROUTE_DIR)/logs \
	  ECO_START=$(ECO_BUILD_DIR)/final.odb ECO_START_SPEF=$(ECO_BUILD_DIR)/final.spef ECO_CONE=$(STATUS_ROUTE_DIR)/cone.json \
	  ECO_START_CHAINS=$(ECO_BUILD_DIR)/reports/scan_chains.rpt ECO_PREFIX=$(STATUS_PREFIX) \
	  ECO_SETUP_MARGIN=$(ECO_FIX_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_FIX_HOLD_MARGIN) \
	  $(STATUS_ROUTE_TIMED) $(OPENROAD_RUN) -log $(STATUS_ROUTE_DIR)/logs/eco.log flow/functional_eco.tcl

$(STATUS_ROUTE_DIR)/final.odb: $(STATUS_ROUTE_DIR)/eco_route.hash $(STATUS_ROUTE_DIR)/eco_placed.odb
	BUILD_DIR=$(STATUS_ROUTE_DIR) REPORT_DIR=$(STATUS_ROUTE_DIR)/reports LOG_DIR=$(STATUS_ROUTE_DIR)/logs \
	  $(STATUS_ROUTE_TIMED) $(OPENROAD_RUN) -log $(STATUS_ROUTE_DIR)/logs/eco_route.log flow/functional_eco_route.tcl

# Setup fix of the routed ECO by threshold voltage. In run 35 the routed ECO
# read -6.0 ps in mode W at SS, on the copied read decode and on released
# register file writes, since the copied decode loads the stage 7 address
# flops' outputs (slot_address[53] drove 12 pins, 187 ps of slew); the edit
# stage had read +16.6 ps on placement estimates. Logic cells on the failing
# paths move to faster twins of the same outline, so no cell moves and the
# wires and extraction stay.
STATUS_VT_MARGIN := 10
$(STATUS_BUILD_DIR)/vt_fix.hash: $(STATUS_ROUTE_DIR)/eco_route.hash FORCE
	$(call stage_hash,$< flow/eco_vt_fix.tcl flow/backend.tcl flow/common.tcl,$(call settings,STATUS_VT_MARGIN))

$(STATUS_BUILD_DIR)/final.odb: $(STATUS_BUILD_DIR)/vt_fix.hash $(STATUS_ROUTE_DIR)/final.odb
	@mkdir -p $(STATUS_BUILD_DIR)/reports $(STATUS_BUILD_DIR)/logs
	BUILD_DIR=$(STATUS_BUILD_DIR) REPORT_DIR=$(STATUS_BUILD_DIR)/reports LOG_DIR=$(STATUS_BUILD_DIR)/logs \
	  VT_FIX_START=$(STATUS_ROUTE_DIR)/final.odb VT_FIX_SPEF=$(STATUS_ROUTE_DIR)/final.spef \
	  VT_FIX_SETUP_MARGIN=$(STATUS_VT_MARGIN) \
	  $(STATUS_TIMED) $(OPENROAD_RUN) -log $(STATUS_BUILD_DIR)/logs/vt_fix.log flow/eco_vt_fix.tcl
	cp $(STATUS_ROUTE_DIR)/final.spef $(STATUS_BUILD_DIR)/final.spef
	cp $(STATUS_ROUTE_DIR)/reports/scan_chains.rpt $(STATUS_BUILD_DIR)/reports/scan_chains.rpt

$(STATUS_BUILD_DIR)/final.gds: $(STATUS_BUILD_DIR)/final.odb
	$(call stream_gds,$(STATUS_BUILD_DIR))

status-layout: $(STATUS_BUILD_DIR)/final.odb
status-gds: $(STATUS_BUILD_DIR)/final.gds

# Sign-off function checks of the patched copy
status-function: status-source
	signoff run $(STATUS_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_status_function -j $(THREADS)

# The status case on release 1.1's RTL, where it must fail, and on the copy's
status-case-check: status-source
	python3 scripts/run_status_case.py --before $(ECO_SOURCE) --after $(STATUS_SOURCE)

# Release 1.1's own checks on the ECO's final layout and netlist, with the
# copy's benches and cases, and the abstract against release 1.1's pins
STATUS_AS_ECO := ECO_DIR=$(STATUS_DIR) ECO_SOURCE=$(STATUS_SOURCE) ECO_BUILD_DIR=$(STATUS_BUILD_DIR) ECO_CONFIG=$(STATUS_CONFIG)
status-checks: $(STATUS_BUILD_DIR)/final.gds status-source
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "[status] $$check"; \
	  $(MAKE) --no-print-directory $$check $(STATUS_AS_ECO) || { echo "[status] $$check failed"; status=1; }; \
	done; \
	echo "[status] lef-check"; \
	$(MAKE) --no-print-directory lef-check LEF=$(STATUS_BUILD_DIR)/handoff/$(DESIGN_NAME).lef \
	  || { echo "[status] lef-check failed"; status=1; }; \
	echo "[status] case check"; \
	$(MAKE) --no-print-directory status-case-check || { echo "[status] status-case-check failed"; status=1; }; \
	exit $$status

status-port-timing:
	$(MAKE) --no-print-directory port-timing TIMING_DATABASE=$(STATUS_BUILD_DIR)/final.odb \
	  TIMING_SPEF=$(STATUS_BUILD_DIR)/final.spef > $(STATUS_BUILD_DIR)/reports/port_timing.log 2>&1
	grep '^\[ports\]' $(STATUS_BUILD_DIR)/reports/port_timing.log

# Sign-off of release 1.4, recorded in runs/signoff.csv and then at the
# release bars, with the own checks and port paths beside it in a log of
# their own. The command refuses --record and --release in one run.
STATUS_CHECK_LOG := $(STATUS_DIR)/status_checks.log
status-signoff: $(STATUS_BUILD_DIR)/final.gds status-source
	status=0; \
	echo "[status] own checks and port paths beside the sign-off, log $(STATUS_CHECK_LOG)"; \
	{ result=0; $(MAKE) --no-print-directory status-checks || result=1; \
	  $(MAKE) --no-print-directory status-port-timing || result=1; exit $$result; } \
	  > $(STATUS_CHECK_LOG) 2>&1 & checks=$$!; \
	echo "[status] sign-off, recorded"; \
	signoff run $(STATUS_CONFIG) --out build/signoff_status --record -j $(THREADS) || status=1; \
	echo "[status] sign-off at the release bars"; \
	signoff run $(STATUS_CONFIG) --out build/signoff_status_release --release -j $(THREADS) || status=1; \
	if wait $$checks; then echo "[status] own checks passed"; else echo "[status] own checks failed, see $(STATUS_CHECK_LOG)"; status=1; fi; \
	grep -E '^\[status\]|^\[ports\]|PASS|FAIL|failed' $(STATUS_CHECK_LOG) | tail -n 60; \
	exit $$status
