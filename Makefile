# Taranaki-DPD build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan global_place repair_design detail_place place \
        ci-flow flow-checks check-floorplan picture clean-flow FORCE

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS ?= 12
export THREADS

RTL_DIR ?= rtl
export RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))

FLOW_SDC ?= constraints/taranaki_dpd_flow.sdc
export FLOW_SDC
CONSTRAINT_FILES := $(sort $(wildcard $(dir $(FLOW_SDC))*.tcl))

BUILD_DIR ?= build/flow
export BUILD_DIR
export REPORT_DIR := $(BUILD_DIR)/reports
export LOG_DIR := $(BUILD_DIR)/logs

include flow/config.mk

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

all: place

# Stage hashes
# Each stage hashes its scripts, settings and the hash of the stage before it,
# and a hash file is rewritten only when its content changes, so stages rerun
# on changed content and never on dates alone. The hash's own folder is made
# first: in run 31 the power ECO's folder did not exist yet, its hash was never
# written, and the next make ran the stage again.
define stage_hash
	@mkdir -p $(BUILD_DIR) $(REPORT_DIR) $(LOG_DIR) $(@D)
	@{ for f in $(1); do echo "$$f"; cat "$$f"; done; echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv $@.$$$$.new $@; echo "[flow] inputs of $(basename $(notdir $@)) changed"; fi
endef

settings = $(foreach name,$(1),$(name)=$($(name)))

$(BUILD_DIR)/synth.hash: FORCE
	$(call stage_hash,$(RTL_FILES) flow/synth.tcl,$(RTL_FILES) $(call settings,$(KIT_SETTINGS) $(SYNTH_SETTINGS)))

$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.hash FORCE
	$(call stage_hash,$< flow/floorplan.tcl flow/common.tcl,$(call settings,$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS)))

$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/floorplan.hash FORCE
	$(call stage_hash,$< flow/pdn.tcl flow/common.tcl,$(call settings,$(PDN_SETTINGS)))

$(BUILD_DIR)/scan.hash: $(BUILD_DIR)/pdn.hash FORCE
	$(call stage_hash,$< flow/scan.tcl flow/common.tcl,$(call settings,$(SCAN_SETTINGS)))

$(BUILD_DIR)/global_place.hash: $(BUILD_DIR)/scan.hash FORCE
	$(call stage_hash,$< flow/global_place.tcl flow/scan_stitch.tcl flow/common.tcl $(FLOW_SDC) $(CONSTRAINT_FILES) $(FLOW_EXTRA_SDC),$(call settings,$(PLACE_SETTINGS)))

$(BUILD_DIR)/repair_design.hash: $(BUILD_DIR)/global_place.hash FORCE
	$(call stage_hash,$< flow/repair_design.tcl flow/common.tcl,$(call settings,$(REPAIR_SETTINGS)))

$(BUILD_DIR)/detail_place.hash: $(BUILD_DIR)/repair_design.hash FORCE
	$(call stage_hash,$< flow/detail_place.tcl flow/common.tcl,)

# Stages
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "[flow] no RTL in $(RTL_DIR)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/tmp
	@# ABC's scratch files stay in the build folder, because other jobs clear /tmp under it
	TMPDIR=$(abspath $(BUILD_DIR)/tmp) $(YOSYS) -q -c flow/synth.tcl -l $(LOG_DIR)/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.hash | $(BUILD_DIR)/synth.v
	$(OPENROAD_RUN) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.hash | $(BUILD_DIR)/2_floorplan.odb
	$(OPENROAD_RUN) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/scan.hash | $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD_RUN) -log $(LOG_DIR)/4_scan.log flow/scan.tcl

$(BUILD_DIR)/5_1_global_place.odb: $(BUILD_DIR)/global_place.hash | $(BUILD_DIR)/4_scan.odb
	@test -f $(FLOW_SDC) || { echo "[flow] missing SDC $(FLOW_SDC)"; exit 1; }
	$(OPENROAD_RUN) -log $(LOG_DIR)/5_1_global_place.log flow/global_place.tcl

$(BUILD_DIR)/5_2_repair_design.odb: $(BUILD_DIR)/repair_design.hash | $(BUILD_DIR)/5_1_global_place.odb
	$(OPENROAD_RUN) -log $(LOG_DIR)/5_2_repair_design.log flow/repair_design.tcl

$(BUILD_DIR)/5_3_detail_place.odb: $(BUILD_DIR)/detail_place.hash | $(BUILD_DIR)/5_2_repair_design.odb
	$(OPENROAD_RUN) -log $(LOG_DIR)/5_3_detail_place.log flow/detail_place.tcl

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
global_place: $(BUILD_DIR)/5_1_global_place.odb
repair_design: $(BUILD_DIR)/5_2_repair_design.odb
detail_place: $(BUILD_DIR)/5_3_detail_place.odb
place: detail_place picture

# Layout picture of the placed database
PLACED_DB ?= $(BUILD_DIR)/5_3_detail_place.odb
export PLACED_DB
PICTURE_WIDTH ?= 900
export PICTURE_WIDTH
picture: $(PLACED_DB)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit \
	  -log $(LOG_DIR)/picture.log scripts/layout_picture.tcl

# CI gate: synthesis through global placement
ci-flow: global_place flow-checks
	$(MAKE) check-floorplan PLACED_DB=$(BUILD_DIR)/5_1_global_place.odb

flow-checks: $(BUILD_DIR)/5_1_global_place.odb
	$(OPENROAD_RUN) -log $(LOG_DIR)/flow_checks.log scripts/flow_checks.tcl

check-floorplan:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(BUILD_DIR) $(PLACED_DB) flow/config.mk

clean-flow:
	rm -rf $(BUILD_DIR)

include mk/verify.mk
include mk/backend.mk
include mk/handoff.mk
include mk/eco.mk
include mk/power.mk
include mk/power_mode.mk
include mk/breakdown.mk
include mk/trace.mk
include mk/status.mk
include mk/gated.mk
include mk/gating_budget.mk

# Settings of a release built from its own RTL, read last so that they
# override the ones above
ifneq ($(FLOW_SETTINGS),)
include $(FLOW_SETTINGS)
endif
