# Reroute trace of an ECO

.PHONY: trace-reroutes

# Release 1.1 against release 1.0 unless set on the command line. The target
# takes the databases as they are, so that make does not rebuild them.
TRACE_START   ?= $(BUILD_DIR)/final.odb
TRACE_FINAL   ?= build/eco/flow/final.odb
TRACE_LIST    ?= $(dir $(TRACE_FINAL))eco_route_nets.txt
TRACE_CHANGES ?= $(dir $(TRACE_FINAL))reports/eco_changes.rpt
TRACE_OUT     ?= $(dir $(TRACE_FINAL))reports/reroute_trace.tsv
TRACE_SIGNOFF ?= $(wildcard build/signoff_eco/report.json)

trace-reroutes:
	@mkdir -p $(dir $(TRACE_OUT))
	set -o pipefail; TRACE_OUT=$(TRACE_OUT) TRACE_SIGNOFF=$(TRACE_SIGNOFF) \
	  $(OPENROAD) -python -no_splash -exit -threads 1 scripts/trace_reroutes.py \
	  $(TRACE_START) $(TRACE_FINAL) $(TRACE_LIST) $(TRACE_CHANGES) | tee $(basename $(TRACE_OUT)).log
