# Verification targets

.PHONY: ci model test-model cases cases-check bench function clock-mux switchover \
        reset-x scan-shift latency early formal-proofs port-registers port-timing lef-check lef-reference

SIGNOFF_CONFIG := signoff/taranaki_dpd.toml

# Murphi models of the table protocol
model:
	@mkdir -p build/formal
	@for name in table_protocol accumulate_pipeline; do \
	  echo "[model] $$name"; \
	  rumur --threads 3 -o build/formal/$$name.c formal/$$name.m && \
	  cc -O2 -mcx16 -o build/formal/$$name build/formal/$$name.c -lpthread && \
	  build/formal/$$name || exit 1; \
	done

# Reference model self-tests
test-model:
	python3 -m pytest -q model/test_model.py

# Bench cases from the reference model
cases:
	python3 model/generate_cases.py

cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	python3 model/generate_cases.py --out build/cases
	diff -r -q --exclude=README.md --exclude=port_registers_good.v tests/cases build/cases

# Sign-off function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(THREADS)

# Project checks
CLOCK_MUX_DIR := build/clock_mux_tb
clock-mux:
	@mkdir -p $(CLOCK_MUX_DIR)
	iverilog -g2012 -o $(CLOCK_MUX_DIR)/icarus.vvp tests/clock_mux_tb.sv rtl/clock_mux.sv
	vvp -n $(CLOCK_MUX_DIR)/icarus.vvp +offset_ps=311 | tee $(CLOCK_MUX_DIR)/icarus.log
	tail -n 1 $(CLOCK_MUX_DIR)/icarus.log | grep -q '^PASS'
	verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal \
	  --top-module clock_mux_tb -Mdir $(CLOCK_MUX_DIR)/verilator tests/clock_mux_tb.sv rtl/clock_mux.sv
	$(CLOCK_MUX_DIR)/verilator/Vclock_mux_tb +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet \
	  | tee $(CLOCK_MUX_DIR)/verilator.log
	tail -n 1 $(CLOCK_MUX_DIR)/verilator.log | grep -q '^PASS'

switchover:
	python3 scripts/run_switchover.py

# The RTL of a copy with RESET_X_SOURCE (for example build/gated/source)
reset-x:
	python3 scripts/run_reset_x.py $(if $(RESET_X_SOURCE),--source $(RESET_X_SOURCE))

scan-shift: $(BUILD_DIR)/5_3_detail_place.odb
	python3 scripts/run_scan_shift.py $(BUILD_DIR)/5_3_detail_place.odb --report $(REPORT_DIR)/scan_chains.rpt

latency: $(BUILD_DIR)/synth.v
	python3 scripts/check_latency.py $(BUILD_DIR)/synth.v

# Logic between the functional inputs and their first registers, on the
# routed database by default or on a netlist (PORT_DESIGN=build/flow/synth.v).
# tests/cases/port_registers_good.v is a small netlist that passes.
PORT_DESIGN ?= $(BUILD_DIR)/final.odb
port-registers: $(PORT_DESIGN)
	@mkdir -p $(REPORT_DIR)
	PORT_DESIGN=$(PORT_DESIGN) $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_input_registers.tcl

# Worst setup and hold paths from the functional inputs in mode W, on a
# routed database and its SPEF (release 1.0's final by default)
TIMING_DATABASE ?= $(BUILD_DIR)/final.odb
TIMING_SPEF ?= $(BUILD_DIR)/final.spef
port-timing:
	TIMING_DATABASE=$(TIMING_DATABASE) TIMING_SPEF=$(TIMING_SPEF) $(OPENROAD_RUN) scripts/port_timing.tcl

# Outline and pins of a LEF abstract against release 1.1's, in a table
# that lef-reference writes from release 1.1's abstract
LEF ?= $(BUILD_DIR)/handoff/$(DESIGN_NAME).lef
LEF_REFERENCE := signoff/release_1_1_pins.tsv
LEF_LABEL ?= release 1.1's abstract of run 32 (build/eco/flow/handoff/$(DESIGN_NAME).lef)
lef-check:
	python3 scripts/check_lef_pins.py $(LEF) --reference $(LEF_REFERENCE)

lef-reference:
	python3 scripts/check_lef_pins.py $(LEF) --write $(LEF_REFERENCE) --label "$(LEF_LABEL)"

# Constraints and taps on the placed database
early: $(BUILD_DIR)/5_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_1_global_place.odb --out build/signoff_early

# Reset-value proofs for the two control registers whose mutants no test sees,
# and the response FIFO's address range in both releases
formal-proofs: eco-source
	$(MAKE) -C formal all

# Everything that CI runs. scan-shift needs the detailed-placed database, so
# it stays outside CI, which stops at global placement.
ci: test-model cases-check function eco-bench status-function status-case-check clock-mux switchover reset-x formal-proofs ci-flow early latency gated-function gated-reset-x gated-place
