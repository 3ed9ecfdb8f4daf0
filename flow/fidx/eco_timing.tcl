source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set clock_tree_built 1
open_finish_stage 5_route $repair_corners
set block [ord::get_db_block]

# extraction of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_wns
report_worst_slack -min

# threshold voltage swap on the extracted wires
# A repair that adds or moves cells needs the slices' routing view for its
# global routes, and a master swap on the routed top left its detailed router
# with 876,419 markers. A cell and its twins of the other threshold voltages
# share one footprint and pin layout, so a swap leaves every wire in place
# and the extraction still holds. The stage fails on any other change.
set before {}
set pins {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    dict set pins [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]
  }
}
# A swap marks the cell's nets for the global router, which crashes unless
# its incremental mode holds the routes (signal 11 in addDirtyNet), and which
# then drops their wires. The swaps are therefore only listed here, and
# flow/common/apply_swaps.tcl makes them on the routed database in a session
# of its own.
global_route -start_incremental
repair_timing -setup -setup_margin 10.0 -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_last_gasp

set swapped 0
set swap_list [open $build_dir/reports/5_2_eco.swaps w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco timing: new instance $name"
  }
  foreach iterm [$inst getITerms] {
    set pin $name/[[$iterm getMTerm] getName]
    if {![dict exists $pins $pin] || [dict get $pins $pin] ne [$iterm getNet]} {
      error "eco timing: $pin changed its net"
    }
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
    error "eco timing: $name changed from $old to $new, not a threshold voltage twin"
  }
  puts $swap_list [list $name $new]
  incr swapped
}
puts "eco timing: $swapped cells swapped to another threshold voltage"
close $swap_list

report_finish_stage 5_2_eco
