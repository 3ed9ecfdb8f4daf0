source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set clock_tree_built 1
open_finish_stage 5_route $report_corners

close_finish_stage 6_final
write_def $build_dir/6_final.def

# netlist without fill and taps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# Read back into each corner, since the extraction annotates only one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_final.spef
foreach corner $report_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_finish_stage 6_final

# routed length of the nets into each slice against their bounding boxes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detours [open $build_dir/reports/6_final.detours w]
puts $detours [format "%-10s %6s %10s %10s %6s %10s" slice nets routed_um box_um ratio worst_um]
foreach inst [macro_instances $block] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set routed 0.0
  set box 0.0
  set worst 0.0
  dict for {name net} $nets {
    set length [expr {double([[$net getWire] getLength]) / $dbu}]
    set routed [expr {$routed + $length}]
    set bounds [$net getTermBBox]
    set box [expr {$box + double([$bounds dx] + [$bounds dy]) / $dbu}]
    set worst [expr {max($worst, $length)}]
  }
  puts $detours [format "%-10s %6d %10.0f %10.0f %6.2f %10.1f" [$inst getName] [dict size $nets] \
    $routed $box [expr {$routed / max(1.0, $box)}] $worst]
}
close $detours
puts [exec cat $build_dir/reports/6_final.detours]
