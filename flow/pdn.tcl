# Power grid
source flow/common.tcl

load_stage 2_floorplan.odb
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE) -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE) -capacitance 1.47030E-01

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the M1 rails to the M9 block pins
lassign $::env(M7_STRAP) m7_width m7_pitch
lassign $::env(M8_STRAP) m8_width m8_pitch
lassign $::env(M9_STRAP) m9_width m9_pitch
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.5 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 2.0 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 2.0 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 arrays at the default pitch break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the wide-metal cut rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(V8_CUT_PITCH)

# Join the SRAMs' M4 supply pins with M5 straps
lassign $::env(MACRO_M5_STRAP) macro_width macro_pitch
lassign $::env(MACRO_ROW_HALO) halo_x halo_y
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTERS) -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $macro_width -spacing 0.072 -pitch $macro_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check each supply net from its block pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_pdn.odb
