# Release 1.3 from its own RTL

.PHONY: gated-source gated-synth gated-place gated-gds gated-function gated-switchover gated-latency gated-checks gated-signoff \
        gated-mode-timing gated-reset-x gated-breakdown

GATED_DIR       := build/gated
GATED_SOURCE    := $(GATED_DIR)/source
GATED_BUILD_DIR := $(GATED_DIR)/flow
GATED_CONFIG    := signoff/taranaki_dpd_gated.toml
GATED_PATCH     := eco/clock_gating.patch
GATED_SETTINGS  := flow/gated.mk

# Release 1.4's patched copy with the clock gating patch on its RTL. The copy
# keeps release 1.4's model, bench and cases, so the patch may touch rtl/ only.
$(GATED_DIR)/source.hash: $(STATUS_DIR)/source.hash FORCE
	$(call stage_hash,$< $(GATED_PATCH),$(GATED_PATCH))

$(GATED_SOURCE)/design.json: $(GATED_DIR)/source.hash $(STATUS_SOURCE)/design.json
	rm -rf $(GATED_SOURCE)
	mkdir -p $(GATED_SOURCE)
	cp -r $(addprefix $(STATUS_SOURCE)/,$(ECO_COPIED)) $(GATED_SOURCE)/
	rm -rf $(GATED_SOURCE)/model/__pycache__
	@echo "[gated] checking $(GATED_PATCH)"
	@trial=$$(patch -d $(GATED_SOURCE) -p1 --dry-run --forward --batch < $(GATED_PATCH) 2>&1) \
	  || { echo "$$trial"; echo "[gated] $(GATED_PATCH) does not apply to release 1.4's copy"; exit 1; }; \
	files=$$(echo "$$trial" | sed -n 's/^checking file //p'); \
	test -n "$$files" || { echo "$$trial"; echo "[gated] $(GATED_PATCH) changes no file"; exit 1; }; \
	for file in $$files; do \
	  case $$file in \
	    rtl/*) echo "[gated] $(GATED_PATCH) changes $$file";; \
	    *) echo "[gated] $(GATED_PATCH) changes $$file, outside rtl/"; exit 1;; \
	  esac; \
	done
	patch -d $(GATED_SOURCE) -p1 --forward --batch --no-backup-if-mismatch < $(GATED_PATCH)
	cp $(STATUS_SOURCE)/design.json $@

# Design description of the copy for sign-off
$(GATED_DIR)/design.json: $(GATED_SOURCE)/design.json flow/eco_design.py
	python3 flow/eco_design.py $(GATED_SOURCE) $@

gated-source: $(GATED_DIR)/design.json

# Whole flow on the copy, in a make of its own whose settings file is read last
GATED_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GATED_BUILD_DIR) RTL_DIR=$(GATED_SOURCE)/rtl \
             FLOW_SETTINGS=$(GATED_SETTINGS)

gated-synth: gated-source
	$(GATED_MAKE) synth

gated-place: gated-source
	$(GATED_MAKE) global_place flow-checks

gated-gds: gated-source
	$(GATED_MAKE) gds

# Sign-off function checks of the copy
gated-function: gated-source
	signoff run $(GATED_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_gated_function -j $(THREADS)

# Own checks on release 1.3's final layout and netlist, through the release
# flow's targets in its build folder, each run even when an earlier one fails.
# Benches and cases come from the copy.
GATED_CASES := $(GATED_SOURCE)/tests/cases
GATED_OWN_CHECKS := gated-mode-timing clock-report cell-check gated-switchover gated-latency scan-shift-final \
                    reset-x-final port-registers handoff lef-check model-check

# Slack of each mode in a session of its own
gated-mode-timing:
	status=0; \
	for mode in func_w func_n shift; do \
	  TIMING_DATABASE=$(BUILD_DIR)/final.odb TIMING_SPEF=$(BUILD_DIR)/final.spef TIMING_MODE=$$mode \
	  TIMING_PORT_START=report $(OPENROAD_RUN) -log $(LOG_DIR)/timing_$$mode.log scripts/mode_timing.tcl || status=1; \
	done; \
	exit $$status

# Four-state reset check of the copy's RTL, whose clock gate enables and
# latches must be known at the fourth edge after the release
gated-reset-x: gated-source
	$(MAKE) --no-print-directory reset-x RESET_X_SOURCE=$(GATED_SOURCE)

gated-switchover:
	python3 scripts/run_switchover.py --netlist $(GATED_BUILD_DIR)/final.v --case $(GATED_CASES)/switchover

gated-latency:
	python3 scripts/check_latency.py $(GATED_BUILD_DIR)/final.v --bench $(GATED_SOURCE)/tb/taranaki_dpd_tb.sv \
	  --cases $(GATED_CASES)

gated-checks: gated-gds
	status=0; \
	for check in $(GATED_OWN_CHECKS); do \
	  echo "[gated] $$check"; \
	  $(GATED_MAKE) $$check || { echo "[gated] $$check failed"; status=1; }; \
	done; \
	exit $$status

# Sign-off of release 1.3, recorded in runs/signoff.csv and then at the
# release bars, then its own checks. The command refuses --record and
# --release in one run.
gated-signoff: gated-gds
	status=0; \
	echo "[gated] sign-off, recorded"; \
	signoff run $(GATED_CONFIG) --out build/signoff_gated --record -j $(THREADS) || status=1; \
	echo "[gated] sign-off at the release bars"; \
	signoff run $(GATED_CONFIG) --out build/signoff_gated_release --release -j $(THREADS) || status=1; \
	echo "[gated] own checks"; \
	$(MAKE) --no-print-directory gated-checks || { echo "[gated] own checks failed"; status=1; }; \
	echo "[gated] power breakdown"; \
	$(MAKE) --no-print-directory gated-breakdown || { echo "[gated] power breakdown failed"; status=1; }; \
	exit $$status

# Power of release 1.3 by class, unit and role, with the scripts of run 29
GATED_SIGNOFF ?= build/signoff_gated_release
gated-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_DATABASE=$(GATED_BUILD_DIR)/final.odb \
	  POWER_SIGNOFF=$(GATED_SIGNOFF) POWER_STAGES=$(GATED_BUILD_DIR) POWER_CHANGES= \
	  POWER_OUT=build/power_breakdown_1_3
