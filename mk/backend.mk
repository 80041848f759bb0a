# Clock tree, routing, ECO and finishing

.PHONY: cts global_route port_buffers detail_route eco finish gds route-picture clock-report cell-check signoff signoff-chain \
        switchover-final reset-x-final latency-final scan-shift-final final-checks

# Clock tree
export CLOCK_PORTS            := clk_w clk_n clk_shift
export CLOCK_PORT_BUFFER      := BUFx8_ASAP7_75t_SL
export CLOCK_ROOT_NET         := clk
export CLOCK_ROOT_BUFFER      := BUFx16f_ASAP7_75t_SL
export CLOCK_BUFFERS          := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL        := ICGx5_ASAP7_75t_SL
export CLOCK_SRAM_BUFFER      := BUFx12f_ASAP7_75t_SL
export CLOCK_SRAM_REGISTER_BUFFER := BUFx12f_ASAP7_75t_SL
export CLOCK_SRAM_REGISTERS   := 16
export CLOCK_CLUSTER_SIZE     := 24
export CLOCK_CLUSTER_DIAMETER := 30
export CLOCK_WIRE_LAYER       := M5
export CLOCK_LAYERS           := M5-M7
export CLOCK_NDR              := clock_double_spacing
export SETUP_MARGIN           := 10
export HOLD_MARGIN            := 10
CTS_SETTINGS := CLOCK_PORTS CLOCK_PORT_BUFFER CLOCK_ROOT_NET CLOCK_ROOT_BUFFER CLOCK_BUFFERS \
                CLOCK_GATE_CELL CLOCK_SRAM_BUFFER CLOCK_SRAM_REGISTER_BUFFER CLOCK_SRAM_REGISTERS CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER \
                CLOCK_WIRE_LAYER CLOCK_LAYERS \
                SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN

# Global route
export ROUTE_ADJUSTMENTS      := M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2
export ROUTE_CRITICAL_NETS    := 10
export ROUTE_HOLD_MARGIN      := 15
GLOBAL_ROUTE_SETTINGS := CLOCK_NDR CLOCK_LAYERS ROUTE_ADJUSTMENTS ROUTE_CRITICAL_NETS ROUTE_HOLD_MARGIN SETUP_MARGIN SLEW_MARGIN CAP_MARGIN

# Output port buffers behind logic that drives a port
export PORT_BUFFER            := BUFx2_ASAP7_75t_L
PORT_BUFFER_SETTINGS := PORT_BUFFER

# Detailed route
export ROUTE_END_ITERATION    := 64
export ANTENNA_ITERATIONS     := 3
DETAIL_ROUTE_SETTINGS := ROUTE_END_ITERATION ANTENNA_ITERATIONS

# ECO. Its hold margin is met on the parasitics of the routed block, and the
# wires that its route then changes take part of it: from 15 ps, sign-off
# read 10.3, 10.2 and 9.6 ps of hold at FF in runs 20, 21 and 23, against the
# goal of 10. With 18, about 12 ps is left.
export ECO_SETUP_MARGIN       := 0
export ECO_HOLD_MARGIN        := 18
ECO_SETTINGS := ECO_SETUP_MARGIN ECO_HOLD_MARGIN

# Finish
export FILL_CELLS             := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                                 FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export RC_CORNERS             := SS TT FF
export GDS_EMPTY_CELLS        := fakeram.*
FINISH_SETTINGS := FILL_CELLS RC_CORNERS GDS_EMPTY_CELLS

# Stage runtime and peak memory
TIMED = /usr/bin/time -a -o $(LOG_DIR)/stage_times.log -f '$(notdir $@) %e s %M kB'

$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/detail_place.hash FORCE
	$(call stage_hash,$< flow/cts.tcl flow/backend.tcl flow/common.tcl $(FLOW_SDC) $(CONSTRAINT_FILES) $(FLOW_EXTRA_SDC),$(call settings,$(CTS_SETTINGS)))

$(BUILD_DIR)/global_route.hash: $(BUILD_DIR)/cts.hash FORCE
	$(call stage_hash,$< flow/global_route.tcl flow/backend.tcl,$(call settings,$(GLOBAL_ROUTE_SETTINGS)))

$(BUILD_DIR)/port_buffers.hash: $(BUILD_DIR)/global_route.hash FORCE
	$(call stage_hash,$< flow/port_buffers.tcl flow/backend.tcl,$(call settings,$(PORT_BUFFER_SETTINGS)))

$(BUILD_DIR)/detail_route.hash: $(BUILD_DIR)/port_buffers.hash FORCE
	$(call stage_hash,$< flow/detail_route.tcl flow/backend.tcl,$(call settings,$(DETAIL_ROUTE_SETTINGS)))

$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/detail_route.hash FORCE
	$(call stage_hash,$< flow/eco.tcl flow/eco_reroute.tcl flow/backend.tcl,$(call settings,$(ECO_SETTINGS)))

$(BUILD_DIR)/finish.hash: $(BUILD_DIR)/eco.hash FORCE
	$(call stage_hash,$< flow/finish.tcl flow/backend.tcl scripts/stream_gds.py,$(call settings,$(FINISH_SETTINGS)))

# Stages
$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/cts.hash | $(BUILD_DIR)/5_3_detail_place.odb
	$(TIMED) $(OPENROAD_RUN) -log $(LOG_DIR)/6_cts.log flow/cts.tcl

$(BUILD_DIR)/7_1_global_route.odb: $(BUILD_DIR)/global_route.hash | $(BUILD_DIR)/6_cts.odb
	$(TIMED) $(OPENROAD_RUN) -log $(LOG_DIR)/7_1_global_route.log flow/global_route.tcl

$(BUILD_DIR)/7_1_port_buffers.odb: $(BUILD_DIR)/port_buffers.hash | $(BUILD_DIR)/7_1_global_route.odb
	$(TIMED) $(OPENROAD_RUN) -log $(LOG_DIR)/7_1_port_buffers.log flow/port_buffers.tcl

$(BUILD_DIR)/7_2_detail_route.odb: $(BUILD_DIR)/detail_route.hash | $(BUILD_DIR)/7_1_port_buffers.odb
	$(TIMED) $(OPENROAD_RUN) -log $(LOG_DIR)/7_2_detail_route.log flow/detail_route.tcl

# Exit code 3 from the ECO asks for a whole route of its freed database
$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/eco.hash | $(BUILD_DIR)/7_2_detail_route.odb
	rm -f $(BUILD_DIR)/8_eco_unrouted.odb
	$(TIMED) $(OPENROAD_RUN) -log $(LOG_DIR)/8_eco.log flow/eco.tcl || { status=$$?; \
	  test $$status -eq 3 -a -s $(BUILD_DIR)/8_eco_unrouted.odb || exit $$status; \
	  $(TIMED) $(OPENROAD_RUN) -log $(LOG_DIR)/8_eco_reroute.log flow/eco_reroute.tcl; }

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.hash | $(BUILD_DIR)/8_eco.odb
	$(TIMED) $(OPENROAD_RUN) -log $(LOG_DIR)/9_finish.log flow/finish.tcl

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	$(TIMED) klayout -b -zz -rd in_def=$(BUILD_DIR)/final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd vts="$(LOGIC_VT) $(EXTRA_VT)" -rd macros="$(MACRO_MASTERS)" \
	  -rd empty="$(GDS_EMPTY_CELLS)" -r scripts/stream_gds.py 2>&1 | tee $(LOG_DIR)/9_gds.log
	@test -s $@ && ! grep -q '^ERROR' $(LOG_DIR)/9_gds.log

cts: $(BUILD_DIR)/6_cts.odb
global_route: $(BUILD_DIR)/7_1_global_route.odb
port_buffers: $(BUILD_DIR)/7_1_port_buffers.odb
detail_route: $(BUILD_DIR)/7_2_detail_route.odb
eco: $(BUILD_DIR)/8_eco.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# Layout picture of the routed database, reduced to 64 colours to stay small
ROUTED_PICTURE_WIDTH ?= 900
export ROUTED_PICTURE_WIDTH
route-picture: $(BUILD_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit \
	  -log $(LOG_DIR)/route_picture.log scripts/routed_picture.tcl
	convert $(BUILD_DIR)/layout_routed.png -colors 64 PNG8:$(BUILD_DIR)/layout_routed.png

# Own checks: insertion and skew, SLVT share and utilization
clock-report: $(BUILD_DIR)/final.odb
	python3 scripts/clock_report.py --build $(BUILD_DIR) --database final.odb --spef final.spef

cell-check: $(BUILD_DIR)/final.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_cells.py $(BUILD_DIR) final.odb flow/config.mk

# Own checks on the final netlist and database
switchover-final: $(BUILD_DIR)/final.odb
	python3 scripts/run_switchover.py --netlist $(BUILD_DIR)/final.v

reset-x-final: $(BUILD_DIR)/final.odb
	python3 scripts/run_reset_x.py --netlist $(BUILD_DIR)/final.v

latency-final: $(BUILD_DIR)/final.odb
	python3 scripts/check_latency.py $(BUILD_DIR)/final.v

scan-shift-final: $(BUILD_DIR)/final.odb
	python3 scripts/run_scan_shift.py $(BUILD_DIR)/final.odb --report $(REPORT_DIR)/scan_chains.rpt

final-checks: clock-report cell-check switchover-final reset-x-final latency-final scan-shift-final

# Full sign-off on the flow's own build, recorded in runs/signoff.csv, then
# the own checks, then the same for release 1.1's ECO on that build and for
# release 1.2 on 1.1; every part runs even when an earlier one fails. Each
# release is built while the one before it is signed off, into a log of its
# own, since its sign-off needs the earlier one's. A build beside a sign-off
# takes half the threads.
ECO_BUILD_LOG := build/eco_build.log
POWER_BUILD_LOG := build/power_build.log
ECO_BUILD_THREADS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
signoff-chain: $(BUILD_DIR)/final.gds
	status=0; \
	mkdir -p build; \
	echo "[signoff] building the release 1.1 ECO beside release 1.0's sign-off, log $(ECO_BUILD_LOG)"; \
	$(MAKE) --no-print-directory eco-gds THREADS=$(ECO_BUILD_THREADS) > $(ECO_BUILD_LOG) 2>&1 & eco_build=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff_full --record -j $(THREADS) || status=1; \
	for check in clock-report cell-check switchover-final latency-final scan-shift-final reset-x-final handoff model-check; do \
	  $(MAKE) $$check || { echo "[signoff] $$check failed"; status=1; }; \
	done; \
	if wait $$eco_build; then echo "[signoff] the ECO build passed"; else echo "[signoff] the ECO build failed, see $(ECO_BUILD_LOG)"; status=1; fi; \
	tail -n 20 $(ECO_BUILD_LOG); \
	echo "[signoff] building release 1.2 beside release 1.1's sign-off, log $(POWER_BUILD_LOG)"; \
	$(MAKE) --no-print-directory power-gds THREADS=$(ECO_BUILD_THREADS) > $(POWER_BUILD_LOG) 2>&1 & power_build=$$!; \
	$(MAKE) eco-signoff || { echo "[signoff] the ECO failed"; status=1; }; \
	if wait $$power_build; then echo "[signoff] the release 1.2 build passed"; else echo "[signoff] the release 1.2 build failed, see $(POWER_BUILD_LOG)"; status=1; fi; \
	tail -n 20 $(POWER_BUILD_LOG); \
	$(MAKE) power-signoff || { echo "[signoff] release 1.2 failed"; status=1; }; \
	$(MAKE) power-breakdowns || { echo "[signoff] the power breakdowns failed"; status=1; }; \
	$(MAKE) power-traces || { echo "[signoff] the reroute traces failed"; status=1; }; \
	$(MAKE) port-timings || { echo "[signoff] the port timing reports failed"; status=1; }; \
	exit $$status

# Release 1.4, built on releases 1.0 and 1.1 and signed off (mk/status.mk)
signoff: status-signoff
