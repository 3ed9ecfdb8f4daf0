# FLAT_CORNER (ss, tt or ff) and FLAT_MODE (func or shift) choose the session.
# FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF and FLAT_SLICE_SPEF can
# name other inputs than the routed databases' own.
source flow/fidx/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat timing: FAIL: $message"
  exit 1
}

set corner [setting FLAT_CORNER ss]
set mode [setting FLAT_MODE func]
set inputs [dict create \
  variables $orfs_vars \
  top_netlist [setting FLAT_TOP_NETLIST $build_dir/6_final.v] \
  slice_netlist [setting FLAT_SLICE_NETLIST build/slice/6_final.v] \
  top_spef [setting FLAT_TOP_SPEF $build_dir/6_final.spef] \
  slice_spef [setting FLAT_SLICE_SPEF build/slice/6_final.spef] \
  constraints $sdc_file]
dict for {kind file} $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no $kind at $file"
  }
}
source $orfs_vars

# libraries of one corner
# The SRAM models have a typical view only, which every corner reads with the
# slice's wider derate.
switch $corner {
  ss {set libraries $::env(WC_NLDM_LIB_FILES)}
  tt {set libraries $::env(TC_NLDM_LIB_FILES)}
  ff {set libraries $::env(BC_NLDM_LIB_FILES)}
  default {fail "unknown corner $corner"}
}
set sram_masters {fakeregfile_128x64 fakeram_256x64}
foreach master $sram_masters {
  lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}
foreach library $libraries {
  read_liberty $library
}

# both levels
read_verilog [dict get $inputs top_netlist]
read_verilog [dict get $inputs slice_netlist]
link_design $design
set slices [get_cells -filter "ref_name == fidx_slice" *]
if {[llength $slices] != 6} {
  fail "found [llength $slices] slice instances, expected 6"
}
read_spef [dict get $inputs top_spef]
foreach slice $slices {
  read_spef -path [get_full_name $slice] [dict get $inputs slice_spef]
}

set sdc_mode $mode
set clock_tree_built 1
read_sdc $sdc_file
set sram_cells [get_lib_cells [lmap master $sram_masters {format "*/%s" $master}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# report
file mkdir $build_dir/reports
set report_name $build_dir/reports/flat_${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_name
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_name
report_parasitic_annotation >> $report_name

# Each hold endpoint is sorted by where its path starts and ends: inside one
# slice, across a slice edge, or at the top alone.
proc place_of {pin} {
  if {[regexp {^(u_slice_[0-9]+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set bin_width 10
set bins {}
set worst [dict create slice inf interface inf top inf]
set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 1e6]
foreach end $ends {
  set slack [get_property $end slack]
  set from [place_of [get_property $end startpoint]]
  set to [place_of [get_property $end endpoint]]
  if {$from eq $to} {
    set kind [expr {$to eq "top" ? "top" : "slice"}]
  } else {
    set kind interface
  }
  dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
  dict incr bins [expr {int(floor($slack / $bin_width)) * $bin_width}]
}

set out [open $report_name a]
puts $out "\nflat timing at $corner in $mode"
puts $out [format "setup wns %.1f ps tns %.1f ps" $setup_wns $setup_tns]
puts $out [format "hold wns %.1f ps tns %.1f ps" $hold_wns $hold_tns]
dict for {kind slack} $worst {
  puts $out [format "hold worst %-9s %8.1f ps" $kind $slack]
}
puts $out "hold endpoints [llength $ends], by slack"
set shown 0
foreach low [lsort -integer [dict keys $bins]] {
  if {$low >= 100} {
    incr shown [dict get $bins $low]
    continue
  }
  puts $out [format "  %5d to %5d ps %7d" $low [expr {$low + $bin_width}] [dict get $bins $low]]
}
puts $out [format "  100 ps and more %7d" $shown]
close $out
puts [exec tail -n 40 $report_name]

if {$setup_wns < 0 || $hold_wns < 0} {
  fail [format "negative slack at %s in %s: setup %.1f ps, hold %.1f ps" $corner $mode $setup_wns $hold_wns]
}
puts "flat timing: $corner $mode passes"
