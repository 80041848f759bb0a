# Flow settings by stage

# Design and kit
export DESIGN_NAME    := taranaki_dpd
export PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
export SITE           := asap7sc7p5t
export MACRO_MASTERS  := fakeram7_256x32 fakeram_256x64
export LOGIC_VT       := LVT RVT
export EXTRA_VT       := SLVT
export SLOW_CORNER    := SS
export FAST_CORNER    := FF
KIT_SETTINGS := DESIGN_NAME PLATFORM_DIR SITE MACRO_MASTERS LOGIC_VT EXTRA_VT SLOW_CORNER FAST_CORNER

# Synthesis
export CORR_LAGS         ?=
export SYNTH_UNITS       := u_amplitude u_gain u_pair_0 u_pair_1 u_pair_2 u_pair_3 \
                            u_capture u_align u_update u_config u_switch
export SYNTH_ARITHMETIC  := complex_multiplier bilinear_interpolator gradient scatter \
                            correlator_lag farrow_interpolator square_root
# The clk_w period less uncertainty (27), clock-to-output (62) and setup (25),
# divided by the 5% derate and less 70 ps for placed wires
export ABC_DELAY_PS      := 680
export SYNTH_LOOP_UNITS  := u_pair_0 u_pair_1 u_pair_2 u_pair_3
export LOOP_VT           := LVT SLVT
# The accumulate loop's 507 ps after the SRAM read, divided by the 5% derate
# and less 60 ps for placed wires
export ABC_LOOP_DELAY_PS := 420
export SYNTH_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export ABC_DRIVER        := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF       := 3.898
export TIE_HIGH          := TIEHIx1_ASAP7_75t_L H
export TIE_LOW           := TIELOx1_ASAP7_75t_L L
export PASS_BUFFER       := BUFx2_ASAP7_75t_L A Y
SYNTH_SETTINGS := CORR_LAGS SYNTH_UNITS SYNTH_ARITHMETIC ABC_DELAY_PS SYNTH_LOOP_UNITS LOOP_VT \
                  ABC_LOOP_DELAY_PS SYNTH_DONT_USE ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW PASS_BUFFER

# Floorplan
# Outline fixed at the RTL freeze from 54% start utilization at 1.5:1, the
# height on whole rail pairs and the width on the M5 pitch
export CORE_WIDTH         := 197.856
export CORE_HEIGHT        := 132.84
export CORE_UTILIZATION   := 54
export MAX_START_UTILIZATION := 57
export CORE_ASPECT        := 1.5
export CORE_MARGIN        := 2.16
export SCAN_FLOP          := SDFHx1_ASAP7_75t_L
export TAP_CELL           := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       := 25
export MACRO_ROW_HALO     := 1.0 0.54
export MACRO_PIN_KEEPOUT  := 2.0
export TABLE_ROW_CENTRE   := 0.58
export TABLE_CHANNEL      := 14.0
export TABLE_CENTRE_GAP   := 12.0
export CAPTURE_CHANNEL    := 20.0
export PIN_PITCH_TRACKS   := 6
export PIN_LENGTH         := 0.3
FLOORPLAN_SETTINGS := CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION MAX_START_UTILIZATION CORE_ASPECT CORE_MARGIN SCAN_FLOP TAP_CELL TAP_DISTANCE \
                      MACRO_ROW_HALO MACRO_PIN_KEEPOUT TABLE_ROW_CENTRE TABLE_CHANNEL \
                      TABLE_CENTRE_GAP CAPTURE_CHANNEL PIN_PITCH_TRACKS PIN_LENGTH

# Power grid
export POWER_PIN_LAYER := M9
export M7_STRAP        := 0.544 10.8
export M8_STRAP        := 1.6 21.6
export M9_STRAP        := 1.6 21.6
export MACRO_M5_STRAP  := 0.12 2.16
export V6_CUT_PITCH    := 0.078
export V8_CUT_PITCH    := 0.114
PDN_SETTINGS := POWER_PIN_LAYER M7_STRAP M8_STRAP M9_STRAP MACRO_M5_STRAP V6_CUT_PITCH V8_CUT_PITCH

# Scan
export SCAN_ENABLE_PORT   := scan_en
export SCAN_SKIP          := u_clk_mux_*
export SCAN_CHAINS        := 32
export SCAN_MAX_FLOPS     := 400
export SCAN_SYNCHRONIZERS := u_reset_sync u_switch.u_mode_sync
export SCAN_MUX           := AO22x1_ASAP7_75t_L
export SCAN_INVERTER      := INVx1_ASAP7_75t_L
export SCAN_PORT_BUFFER   := BUFx2_ASAP7_75t_L
export SCAN_PORT_GATE     := AND2x2_ASAP7_75t_L
export TEST_MODE_PORT     := test_mode
SCAN_SETTINGS := SCAN_FLOP SCAN_ENABLE_PORT SCAN_SKIP TIE_LOW SCAN_CHAINS SCAN_MAX_FLOPS \
                 SCAN_SYNCHRONIZERS SCAN_MUX SCAN_INVERTER SCAN_PORT_BUFFER SCAN_PORT_GATE TEST_MODE_PORT

# Placement and routing layers
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_LAYER   := M4
export SUPPLY_LAYERS     := M8 M9
export M8_RESISTANCE     := 8.4e-3
export M9_RESISTANCE     := 8.9e-3
export PLACE_DENSITY     := 0.62
export PLACE_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export SLEW_MARGIN       := 20
export CAP_MARGIN        := 20
PLACE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER M8_RESISTANCE M9_RESISTANCE \
                  PLACE_DENSITY PLACE_DONT_USE SLEW_MARGIN CAP_MARGIN

# Setup repair
# Repair past zero by about the local skew that the clock tree adds
export PLACE_SETUP_MARGIN := 20
REPAIR_SETTINGS := PLACE_SETUP_MARGIN
