# Shared set-up for the OpenROAD stages

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

proc vt_tag {vt} {
  return [string map {VT {}} $vt]
}

proc vt_libs {vt corner} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

proc all_vts {} {
  return [concat $::env(LOGIC_VT) $::env(EXTRA_VT)]
}

proc read_physical_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt [all_vts] {
    read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
  }
}

# Read the slow and fast corners, with the SRAMs' one typical view in both
proc read_timing_libraries {} {
  global lib_dir platform
  source $platform/liberty_suppressions.tcl
  # Silence the notes on arcs that the FF views of a few RVT cells add, and on
  # the SRAM views, which are read once for each corner on purpose
  suppress_message STA 1111
  suppress_message STA 1140
  set corners [list [string tolower $::env(SLOW_CORNER)] [string tolower $::env(FAST_CORNER)]]
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt [all_vts] {
      foreach lib [vt_libs $vt [string toupper $corner]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $::env(MACRO_MASTERS) {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc load_stage {odb} {
  read_timing_libraries
  read_db $::env(BUILD_DIR)/$odb
}

# Set wire parasitics, layers and cells for timing and repair
proc set_placement_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE) -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE) -capacitance 1.47030E-01
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(PLACE_DONT_USE)
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::env(FLOW_EXTRA_SDC)] && $::env(FLOW_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLOW_EXTRA_SDC)
  }
  set_placement_parasitics
}

proc write_stage {odb} {
  write_db $::env(BUILD_DIR)/$odb
  puts "\[flow\] wrote $odb"
}

# Summarize timing and area of a stage
proc report_stage {stage} {
  set file $::env(REPORT_DIR)/$stage.rpt
  set summary $::env(REPORT_DIR)/$stage.summary
  file delete -force $file
  estimate_parasitics -placement
  set handle [open $summary w]
  foreach corner [list [string tolower $::env(SLOW_CORNER)] [string tolower $::env(FAST_CORNER)]] {
    set setup [sta::worst_slack -max -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    puts $handle [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner $setup $tns $hold]
    tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay max \
      -group_path_count 3 -fields {slew cap fanout} -digits 1]
    tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay min -digits 1]
  }
  set slow [string tolower $::env(SLOW_CORNER)]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    tee -variable group -quiet [list report_checks -path_group $name -scenes $slow -format slack_only]
    if {[regexp "$name\\s+(\\S+)" $group -> slack]} {
      puts $handle [format "%s %s setup_wns_ps %s" $slow $name $slack]
    }
  }
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set flavours {}
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set flavour other
      regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
      dict incr flavours $flavour
    }
  }
  puts $handle [format "cells %d utilization_pct %.1f" $cells [expr {100.0 * $area / $core_area}]]
  dict for {flavour count} $flavours {
    puts $handle [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
  }
  close $handle
  tee -file $file -append -quiet {report_design_area}
  puts "\[flow\] $stage: [string map {"\n" "; "} [string trim [read_file $summary]]]"
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
