source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl

set clock_tree_built 1
open_finish_stage 5_2_eco $repair_corners
set block [ord::get_db_block]

foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}
report_wns
report_worst_slack -min

# threshold voltage swap on the extracted wires of the first repair
# The first repair left setup a few picoseconds short with hold met. A cell
# and its twins of the other threshold voltages share one footprint and pin
# layout, so a swap leaves every wire in place. Setup is repaired 10 ps
# beyond the limit, as in the first repair. A second round of that repair
# stopped in detailed routing (DRT-1231), and so did one that resized cells
# here, on a pin beside a widened neighbour.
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

# slews, by threshold voltage swaps of their drivers
# The first repair moves clock gates' enable drivers beside their gates, and
# an input net of a moved driver grows. On run slice_gate_enables, the QN of
# u_drain/return_valid (an LVT SDFHx1) reached 125.0 ps at SS on five loads
# after routing, which the first repair had estimated under its margin. The
# driver of each net over the limit is swapped to its SLVT twin, which keeps
# every wire; the swaps are undone if hold then reads worse than before.
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set hold_before [sta::worst_slack_cmd min]
set slew_swaps {}
foreach pin [slew_violator_pins] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set old [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $old -> stem]} continue
    set twin [get_lib_cells -quiet */${stem}SL]
    if {$twin eq "" || [dict exists $slew_swaps [get_full_name $cell]]} continue
    replace_cell $cell [lindex $twin 0]
    dict set slew_swaps [get_full_name $cell] $old
    puts "eco timing: [get_full_name $cell] from $old to ${stem}SL for the slew at $pin"
  }
}
set hold_after [sta::worst_slack_cmd min]
if {[dict size $slew_swaps] && $hold_after < min($hold_before, 0.0)} {
  puts "eco timing: hold reads [expr {$hold_after * 1e12}] ps after the slew swaps, against [expr {$hold_before * 1e12}] ps; undone"
  dict for {name old} $slew_swaps {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
  }
}
puts "eco timing: [sta::max_slew_violation_count] pins over the slew limit after the swaps"

set swapped 0
set swap_list [open $build_dir/reports/5_3_eco.swaps w]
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

file copy -force $build_dir/5_2_eco.spef $build_dir/5_3_eco.spef
report_finish_stage 5_3_eco
