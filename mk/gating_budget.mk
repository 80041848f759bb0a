# Register clock gating budget of release 1.1

.PHONY: gating-budget

# Release 1.1 inputs
GATING_SOURCE    ?= $(ECO_SOURCE)
GATING_SIGNOFF   ?= build/signoff_eco
GATING_BREAKDOWN ?= build/power_breakdown_1_1
GATING_DATABASE  ?= $(ECO_BUILD_DIR)/final.odb
GATING_NETLIST   ?= $(ECO_BUILD_DIR)/final.v
GATING_RUN       ?= this build
GATING_OUT       ?= build/gating_budget
GATING_RECORD    ?=
GATING_THREADS   ?= 2

# Registers that keep the free clock: the clock muxes, the synchronizers,
# and the accumulate loop of each table pair (read stage, bypass word, sum)
GATING_NEVER := $(addsuffix .*,$(SCAN_SKIP) $(SCAN_SYNCHRONIZERS))
GATING_LOOP  := $(foreach name,read_valid take_a take_b take_bypass read_address sum sum_address sum_valid write_data,u_pair_*.$(name))

# The forward path, which takes a sample in every cycle of the stream and is
# idle only before it starts
GATING_FORWARD := u_gain.* u_amplitude.* u_pair_*.forward_*

# Cases and clock leaves
GATING_CASES       := workload mode_n
GATING_CLUSTER     := $(CLOCK_CLUSTER_SIZE)
# Every free register leaf of release 1.1 is driven by the tree's largest buffer
GATING_LEAF_BUFFER := BUFx16f_ASAP7_75t_SL
# Each clock gate measured open and closed makes the power tool propagate the
# whole design's activity again, so only this many per unit are measured
GATING_MEASURED    := 3

GATING_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
                $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
              $(wildcard $(GATING_SIGNOFF)/power/macro*.lib)
GATING_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                    --x-initial unique --x-assign unique --cc --main --exe --build -j $(GATING_THREADS) \
                    --prefix Vbench --top-module taranaki_dpd_tb -o bench

gating-budget:
	@mkdir -p $(GATING_OUT)
	@echo "[gating] register groups of $(GATING_SOURCE)/rtl"
	GATING_RTL=$(GATING_SOURCE)/rtl GATING_OUT=$(GATING_OUT) \
	  $(YOSYS) -q -c scripts/gating_registers.tcl -l $(GATING_OUT)/registers.log > /dev/null \
	  || { tail -5 $(GATING_OUT)/registers.log; exit 1; }
	python3 scripts/gating_budget.py groups $(GATING_OUT)/registers.json $(GATING_BREAKDOWN)/bounds.tsv.flops \
	  $(GATING_OUT) --never $(GATING_NEVER) --loop $(GATING_LOOP)
	@echo "[gating] bench on the word-level netlist"
	rm -rf $(GATING_OUT)/obj
	$(GATING_VERILATOR) --Mdir $(GATING_OUT)/obj $(GATING_OUT)/cells.sv $(GATING_OUT)/registers.v \
	  $(GATING_OUT)/monitor.sv $(GATING_SOURCE)/tb/taranaki_dpd_tb.sv > $(GATING_OUT)/verilator.log 2>&1 \
	  || { tail -20 $(GATING_OUT)/verilator.log; exit 1; }
	@for name in $(GATING_CASES); do \
	  echo "[gating] case $$name"; \
	  rm -f $(GATING_OUT)/counts_$$name.txt; \
	  $(GATING_OUT)/obj/bench +verilator+seed+1 +test=$$name +cases=$(GATING_SOURCE)/tests/cases \
	    +gating_counts=$(GATING_OUT)/counts_$$name.txt > $(GATING_OUT)/bench_$$name.log 2>&1; \
	  grep -q '^BENCH PASS' $(GATING_OUT)/bench_$$name.log \
	    || { grep -m1 'FAIL\|rror' $(GATING_OUT)/bench_$$name.log; echo "[gating] case $$name did not pass"; exit 1; }; \
	done
	@echo "[gating] leaf drivers of $(GATING_DATABASE)"
	LEAVES_SIGNOFF=$(GATING_SIGNOFF) LEAVES_DATABASE=$(GATING_DATABASE) LEAVES_LIBS="$(GATING_LIBS)" \
	LEAVES_MEASURED=$(GATING_MEASURED) LEAVES_OUT=$(GATING_OUT)/leaves.tsv \
	  $(OPENROAD) -no_splash -threads $(GATING_THREADS) -exit scripts/gating_leaves.tcl > $(GATING_OUT)/leaves.log 2>&1 \
	  || { grep -v WARNING $(GATING_OUT)/leaves.log | tail -5; exit 1; }
	@grep '^\[leaves\]' $(GATING_OUT)/leaves.log
	python3 scripts/gating_budget.py budget $(GATING_OUT) \
	  --workload $(GATING_OUT)/counts_workload.txt --mode-n $(GATING_OUT)/counts_mode_n.txt \
	  --flops $(GATING_BREAKDOWN)/bounds.tsv.flops --instances $(GATING_SIGNOFF)/power/instances.tsv \
	  --leaves $(GATING_OUT)/leaves.tsv --netlist $(GATING_NETLIST) --liberty $(GATING_LIBS) \
	  --leaf-buffer $(GATING_LEAF_BUFFER) --cluster $(GATING_CLUSTER) --forward $(GATING_FORWARD) \
	  --label "$(GATING_SIGNOFF) ($(GATING_RUN))" --table $(GATING_OUT)/budget.tsv > $(GATING_OUT)/budget.txt
	cat $(GATING_OUT)/budget.txt
	@if [ -n "$(GATING_RECORD)" ]; then cp $(GATING_OUT)/budget.txt $(GATING_RECORD); echo "[gating] wrote $(GATING_RECORD)"; fi
