source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The SRAM models have a typical view only, so every corner reads the same one
# and the SDC derates it.
proc corner_libraries {corner} {
  switch $corner {
    ss {set libraries $::env(WC_NLDM_LIB_FILES)}
    tt {set libraries $::env(TC_NLDM_LIB_FILES)}
    ff {set libraries $::env(BC_NLDM_LIB_FILES)}
    default {error "unknown corner $corner"}
  }
  return [concat $libraries $::env(ADDITIONAL_LIBS)]
}

proc read_corner_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach library [corner_libraries $corners] {
      read_liberty $library
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
}

proc open_finish_stage {name corners} {
  read_corner_libraries $corners
  read_db $::build_dir/$name.odb
  set_flow_options
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc close_finish_stage {name} {
  global_connect
  write_db $::build_dir/$name.odb
}

# the caller sets the parasitics
proc report_finish_stage {name} {
  file mkdir $::build_dir/reports
  set report $::build_dir/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end -digits 1 >> $report
  report_checks -path_delay min -group_path_count 100 -sort_by_slack -format end -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_design_area >> $report

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  foreach inst [macro_instances $block] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cell_area [placed_cell_area $block]
  set metrics [open $::build_dir/reports/$name.metrics w]
  puts $metrics "stage $name"
  puts $metrics [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $metrics [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $metrics [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {[llength [sta::scenes]] > 1} {
    foreach scene [sta::scenes] {
      puts $metrics [format "wns_%s_ps %.1f" $scene [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
      puts $metrics [format "hold_%s_ps %.1f" $scene [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
  }
  puts $metrics [format "cell_area_um2 %.1f" $cell_area]
  puts $metrics [format "macro_area_um2 %.1f" $macro_area]
  puts $metrics [format "core_area_um2 %.1f" $core_area]
  puts $metrics [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
  puts $metrics "cells $cells"
  puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  close $metrics
}

# fill and decap cells are spacers and don't count as utilization
proc placed_cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Each SRAM clock pin loads 25 fF and lies 35 to 42 um from the nearest row.
# A leaf that drives the two pins of a bank leaves them at 130 ps of slew at
# the slow corner, over the SDC's 120 ps, so every pin gets a buffer of its
# own beside the leaf buffer. Names are kept flat, since a '/' in a net name
# hides it from read_spef.
proc buffer_macro_clock_pins {block} {
  set count 0
  foreach inst [macro_instances $block] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set leaf [[$net getFirstOutput] getInst]
      set name clkbuf_macro_[string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]]_[[$iterm getMTerm] getName]
      set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
      set pin_net [odb::dbNet_create $block clknet_macro_[string range $name 13 end]]
      $pin_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $pin_net
      $iterm disconnect
      $iterm connect $pin_net
      $buffer setLocation {*}[$leaf getLocation]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}
