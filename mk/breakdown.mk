# Power breakdown of a released build

.PHONY: power-breakdown

POWER_DATABASE ?= build/eco/flow/final.odb
POWER_SIGNOFF  ?= build/signoff_eco_release
POWER_STAGES   ?= build/flow
POWER_CHANGES  ?= build/eco/flow/reports/eco_changes.rpt
POWER_OUT      ?= build/power_breakdown
POWER_SDC      ?= $(dir $(POWER_DATABASE))final.sdc
POWER_ECO_PREFIX ?= $(ECO_PREFIX)
# The resizer's hold buffer in this kit: every hold buffer of release 1.0 and
# the 1.1 ECO is this cell, and setup and design repair never chose it
POWER_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
POWER_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
             $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)

power-breakdown:
	@mkdir -p $(POWER_OUT)
	ROLES_DATABASE=$(POWER_DATABASE) ROLES_STAGES=$(POWER_STAGES) ROLES_CHANGES="$(POWER_CHANGES)" \
	ROLES_ECO_PREFIX=$(POWER_ECO_PREFIX) ROLES_HOLD_BUFFER=$(POWER_HOLD_BUFFER) \
	ROLES_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef ROLES_SDC=$(POWER_SDC) ROLES_LIBS="$(POWER_LIBS)" \
	ROLES_OUT=$(POWER_OUT)/cell_roles.tsv \
	  openroad -no_splash -threads 4 -exit scripts/cell_roles.tcl > $(POWER_OUT)/cell_roles.log 2>&1 \
	  || { tail -5 $(POWER_OUT)/cell_roles.log; exit 1; }
	@grep '^\[roles\]' $(POWER_OUT)/cell_roles.log
	python3 scripts/power_breakdown.py $(POWER_OUT)/cell_roles.tsv $(POWER_SIGNOFF) | tee $(POWER_OUT)/breakdown.txt
	scripts/check_vt_lefs.sh $(PLATFORM_DIR)/lef | tee $(POWER_OUT)/vt_lefs.txt
	BOUNDS_DATABASE=$(POWER_DATABASE) BOUNDS_SIGNOFF=$(POWER_SIGNOFF) BOUNDS_ROLES=$(POWER_OUT)/cell_roles.tsv \
	BOUNDS_DONT_USE="$(PLACE_DONT_USE)" BOUNDS_LIBS="$(POWER_LIBS)" BOUNDS_OUT=$(POWER_OUT)/bounds.tsv \
	  openroad -no_splash -threads 4 -exit scripts/power_bounds.tcl > $(POWER_OUT)/power_bounds.log 2>&1 \
	  || { tail -5 $(POWER_OUT)/power_bounds.log; exit 1; }
	@grep '^\[bounds\]' $(POWER_OUT)/power_bounds.log
	python3 scripts/clock_gating.py $(POWER_OUT)/bounds.tsv.flops $(POWER_OUT)/cell_roles.tsv \
	  $(POWER_SIGNOFF) | tee $(POWER_OUT)/clock_gating.txt
