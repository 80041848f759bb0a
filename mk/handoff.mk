# Hand-off views for chip integration

.PHONY: handoff model-check

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_MODES   := func_w func_n
HANDOFF_CORNERS := $(shell echo $(SLOW_CORNER) $(FAST_CORNER) | tr A-Z a-z)

# Estimate the parasitics instead of reading final.spef, for trials on an
# unrouted database only
HANDOFF_ESTIMATE ?= 0
export HANDOFF_ESTIMATE
ifeq ($(HANDOFF_ESTIMATE),1)
HANDOFF_PARASITICS :=
else
HANDOFF_PARASITICS := $(BUILD_DIR)/final.spef
endif

HANDOFF_SCRIPTS     := flow/handoff.tcl flow/common.tcl flow/backend.tcl
HANDOFF_INPUTS      := $(BUILD_DIR)/final.odb $(HANDOFF_PARASITICS) $(HANDOFF_SCRIPTS) \
                       $(foreach mode,$(HANDOFF_MODES) shift,$(dir $(FLOW_SDC))$(DESIGN_NAME)_$(mode).sdc) \
                       $(CONSTRAINT_FILES)
HANDOFF_LIBERTY     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                         $(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib \
                         $(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode)_$(corner)_early.lib))
HANDOFF_SDC_MODES   := $(HANDOFF_MODES) shift
HANDOFF_SDC         := $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_VIEWS       := $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_SDC) \
                       $(HANDOFF_DIR)/$(DESIGN_NAME).v $(if $(HANDOFF_PARASITICS),$(HANDOFF_DIR)/$(DESIGN_NAME).spef)

# Stop on stale side files of the finish stage, which writes them after
# final.odb. Test the dates here, as make still holds the old ones when the
# same run has just rebuilt final.odb.
$(BUILD_DIR)/final.spef $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb
	@test -s $@ -a $@ -nt $< || { echo "[handoff] $@ is missing or older than final.odb: run make finish again"; exit 1; }

# Abstract
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(BUILD_DIR)/final.odb $(HANDOFF_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	HANDOFF_VIEW=lef $(OPENROAD_RUN) -log $(LOG_DIR)/handoff_lef.log flow/handoff.tcl

# Timing models, late and early, one session for each mode and corner
define timing_model
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2)_early.lib &: $(HANDOFF_INPUTS)
	@mkdir -p $(LOG_DIR)
	HANDOFF_VIEW=liberty HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  $(OPENROAD_RUN) -log $(LOG_DIR)/handoff_$(1)_$(2).log flow/handoff.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call timing_model,$(mode),$(corner)))))

# Mode constraints
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_INPUTS)
	@mkdir -p $(LOG_DIR)
	HANDOFF_VIEW=sdc HANDOFF_MODE=$* $(OPENROAD_RUN) -log $(LOG_DIR)/handoff_$*_sdc.log flow/handoff.tcl

# Netlist and parasitics
$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(BUILD_DIR)/final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).spef: $(BUILD_DIR)/final.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_VIEWS)
	python3 scripts/check_handoff.py $(HANDOFF_DIR) --design $(DESIGN_NAME) --modes $(HANDOFF_MODES) \
	  --slow $(word 1,$(HANDOFF_CORNERS)) --fast $(word 2,$(HANDOFF_CORNERS)) \
	  $(if $(HANDOFF_PARASITICS),,--estimate)

# Timing models against the netlist timing, one sta session for each mode and
# corner
MODEL_CHECK_DIR ?= $(BUILD_DIR)/model_check

model-check: $(HANDOFF_VIEWS)
	python3 scripts/check_models.py --handoff $(HANDOFF_DIR) --build $(BUILD_DIR) \
	  --constraints $(dir $(FLOW_SDC)) --out $(MODEL_CHECK_DIR) --design $(DESIGN_NAME) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --threads $(THREADS)
