source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl
source eco/common.tcl
source eco/local.tcl
source eco/crossings.tcl

# hold on the routed top
# Hold is repaired at global routing on estimated wires. In run
# top_rehang_gates the routed extraction then read -6.3 ps at FF on the
# record inputs u_ingress/in_data (46 endpoints under 0), whose registers
# sit behind a late leaf of the register tree. This stage repairs hold on
# the extracted wires of 5_route (the swaps of 5_2_eco keep every wire), puts
# the new buffers in place with every other cell locked, and routes the nets
# of the new cells again; every other net keeps its wires. The procedures
# are the Rev B ECO's (eco/common.tcl).
# Hold is repaired 6 ps beyond the SDC's 5 ps uncertainty; the flow's
# extraction and sign-off's read the same hold at FF in run top_one_round.
set eco_hold_margin 6.0
# Transitions are repaired on the extracted wires to this share (percent)
# under the SDC's limit. A net over the south slices, signal or clock, with
# a sink over crossing_rule_slew (ps, at SS) gets the crossing rule.
set eco_slew_margin 10
set crossing_rule_slew 110.0

set clock_tree_built 1
open_finish_stage 5_2_eco $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
# New nets are estimated from placement; without a source they carry only
# their pins' load.
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 50 -format end -digits 1 -slack_max 0 \
  > $build_dir/reports/5_3_hold.before.rpt

freeze_clock_tree $block
set before [instance_state $block]

# crossings over the transition limit
# The nets over the south slices have BUFx24 SLVT drivers from global
# routing (flow/fidx/global_route.tcl). On the routed extraction of run
# top_crossing_drivers, 8 of the 1,385 were still over 120 ps at SS, up to
# 137.9 ps, each about 110 um of M7 whose capacitance is mostly coupling to
# the wires beside it at the minimum spacing. Each crossing over the limit
# gets a rule of three times M7's minimum spacing (crossing_m7 in
# global_route.tcl, which the global router could not give all 1,385), and
# its driver is swapped to its LVT twin and back, so that the incremental
# global routing draws its guide again with the rule.
# In a trial of this stage on run release_clean_rebuild's 5_2_eco, three
# crossings with that rule stayed at 120.0 to 122.8 ps, and the slice
# trunk's net from clock_slice_column_0 to clock_slice_bend_1, which crosses
# the same slice on M7 beside them, was at 121.9 ps after routing. Drawn
# again on M6 and M7 by the global router, that clock net went round the
# slice on M6 and reached 162.4 ps. So the rule now has four times M7's
# minimum spacing, it goes to every crossing over crossing_rule_slew, and
# the clock nets that cross the slices get it the same way, keeping their
# guides.
set crossing_spacing 0.128
set_max_transition $crossing_rule_slew [current_design]
report_check_types -max_slew -violators > $build_dir/reports/5_3_hold.slew.rpt
read_sdc $sdc_file
set stream [open $build_dir/reports/5_3_hold.slew.rpt]
set slew_lines [split [read $stream] "\n"]
close $stream
set south_bottom {}
set south_top {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$south_bottom eq "" || [$box yMin] < $south_bottom} {
    set south_bottom [$box yMin]
    set south_top [$box yMax]
  }
}
set crossing {}
set clock_crossing {}
foreach line $slew_lines {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend ys $y
  }
  if {[llength $ys] < 2} continue
  if {[tcl::mathfunc::min {*}$ys] > $south_bottom || [tcl::mathfunc::max {*}$ys] < $south_top} continue
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_crossing [$net getName] 1
  } else {
    dict set crossing [$net getName] 1
  }
}
set crossing [dict keys $crossing]
set clock_crossing [dict keys $clock_crossing]
remove_fillers
global_route -start_incremental
if {[llength $crossing] || [llength $clock_crossing]} {
  set crossing_rule [crossing_rule $block $crossing_spacing]
  foreach name $crossing {
    set net [$block findNet $name]
    $net setNonDefaultRule $crossing_rule
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} continue
      set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(SL|R|L)$} [$master getName] {_ASAP7_75t_L}]]
      if {$twin eq "NULL" || $twin eq $master} continue
      $driver swapMaster $twin
      $driver swapMaster $master
    }
  }
  foreach name $clock_crossing {
    [$block findNet $name] setNonDefaultRule $crossing_rule
    puts "eco hold: clock net $name gets rule crossing_m7"
  }
  clear_net_wires $block [concat $crossing $clock_crossing]
}
puts "eco hold: [llength $crossing] nets over the south slices and over $crossing_rule_slew ps get rule crossing_m7"

# clock leaves with slow sinks
# On the routed extraction of run release_clean_rebuild's fourth top
# (5_route), the gated leaf clknet_3_6__leaf_u_index_fifo/g_entry[0].gated_clk
# had its 13 registers' clock pins at 72.3 ps at SS and 71.0 ps at TT, over
# the specification's 60 ps at TT: its BUFx24 stood 20 um east of registers
# that span 19 um, and the net took about 72 um of M2 to M4. The same net
# failed sign-off's clocks check in the second top (75.9 ps at TT). A leaf
# buffer of the tree (a buffer whose sinks are all registers or clock gates)
# with a sink over clock_leaf_slew at SS, standing more than
# clock_leaf_distance from its sinks' centroid, moves there. It leaves the
# state that place_new_cells locks, so that it is legalised with the fillers
# removed, and its input and output nets are routed again as the nets of a
# moved cell.
set clock_leaf_slew 45.0
set clock_leaf_distance 5.0
set_max_transition $clock_leaf_slew [current_design]
report_check_types -max_slew -violators > $build_dir/reports/5_3_hold.clock_leaf_slew.rpt
read_sdc $sdc_file
set dbu [$block getDbUnitsPerMicron]
set leaf_moves 0
# The report names pins as the timer does, with bare brackets, so each is
# found through the timer rather than by its database name.
set slow_leaves {}
dict for {pin slew} [read_slew_violators $build_dir/reports/5_3_hold.clock_leaf_slew.rpt] {
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} continue
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  if {[[$iterm getNet] getSigType] eq "CLOCK"} {
    dict set slow_leaves [[$iterm getNet] getName] 1
  }
}
foreach name [dict keys $slow_leaves] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set leaf 0
      break
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || [llength $xs] < 2} continue
  set box [$buffer getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $width / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - $height / 2.0)}]
  lassign [$buffer getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  if {$distance <= $clock_leaf_distance} continue
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict unset before [$buffer getName]
  puts [format "eco hold: clock leaf %s of %s moves %.1f um to its %d sinks' centroid" \
    [$buffer getName] $name $distance [llength $xs]]
  incr leaf_moves
}
puts "eco hold: $leaf_moves clock leaf buffers moved"

# clock sinks over the transition limit
# On the same extraction the clock pin of u_broadcast/g_column[0].u_gate/u_icg
# was at 136.8 ps at SS, over the SDC's 120 ps: the tree's gate balancing
# drives it from a BUFx24 in the delay chain 132 um to its east, and the
# second top failed sign-off's electrical check on the same pin (130.7 ps).
# The clock nets are dont_touch for the repairs below, so a sink of a clock
# net over clock_buffer_slew at SS (the limit less eco_slew_margin) that is
# not a block's pin, on a net that does not take the crossing rule, gets a
# BUFx24 of its own, halfway from the net's driver to it, and the net's other
# sinks stay on the driver. The new net and the buffers among the sinks are
# dont_touch again afterwards, as freeze_clock_tree left them.
set clock_buffer_slew 108.0
set clock_buffers 0
set slow_sinks {}
dict for {pin slew} [read_slew_violators $build_dir/reports/5_3_hold.clock_leaf_slew.rpt] {
  if {$slew <= $clock_buffer_slew} continue
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} continue
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] ne "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} continue
  if {[lsearch -exact $clock_crossing [$net getName]] >= 0} continue
  dict lappend slow_sinks [$net getName] $sta_pin
}
dict for {name pins} $slow_sinks {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} continue
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
  set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
  set sta_net [get_nets -of_objects [lindex $pins 0]]
  set loads [get_cells -of_objects $pins]
  unset_dont_touch $sta_net
  unset_dont_touch $loads
  set buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $sta_net -load_pins $pins \
    -location [list $x $y] -buffer_name clock_sink_buffer -net_name clock_sink_net]
  set_dont_touch $sta_net
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  foreach load $loads {
    set inst [sta::sta_to_db_inst $load]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch $load
    }
  }
  puts [format "eco hold: %s gets a BUFx24 at (%.1f, %.1f) for %d sinks over %.0f ps" \
    $name $x $y [llength $pins] $clock_buffer_slew]
  incr clock_buffers
}
puts "eco hold: $clock_buffers clock nets get a buffer for their slow sinks"
if {$leaf_moves || $clock_buffers} {
  place_new_cells $block $before
}

# transitions on the extracted wires
# The transition repair at global routing works on estimated wires. In run
# release_clean_rebuild, whose layout the rebuilt slice's views made, the
# routed extraction then had 20 pins over 120 ps at SS, up to 137.3 ps
# (place20585/A, u_hash/_4930_/A), and sign-off found 7 over after this stage,
# which had then repaired only the crossings. Drivers of the signal nets over
# the limit are swapped to SLVT, then repair_design sizes and buffers to
# eco_slew_margin under the limit, with the crossings held; a cell sized up in
# a full row takes a cell of its old width (eco/common.tcl). The procedures
# are the Rev B ECO's.
swap_slew_drivers $block $build_dir/reports/5_3_hold.slew_drivers.rpt
set held [lmap name [crossing_nets $block] {get_nets $name}]
set_dont_touch $held
repair_design -slew_margin $eco_slew_margin
set restored [restore_crowded_sizes $block $before]
for {set round 1} {$round <= 2 && $restored} {incr round} {
  repair_design -slew_margin $eco_slew_margin
  set restored [restore_crowded_sizes $block $before]
}
unset_dont_touch $held

repair_timing -hold -hold_margin $eco_hold_margin
place_new_cells $block $before

# the nets of new, resized or moved cells lose their wires
set names [changed_cell_nets $block $before]
puts "eco hold: [llength $names] nets of new, resized or moved cells to route again"
clear_net_wires $block $names
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/5_3_hold.congestion.rpt

# every signal net is routed again from its guide
# In run top_channel_blockages the detailed router stopped on a pin without
# access point (DRT-1231) on an unchanged scan flop beside the new buffers;
# with that net's wire cleared, it stayed at 310 markers for 60 iterations.
# The guides of unchanged nets are kept, so the full detailed routing
# follows the same paths as the routing of 5_route, which ended clean. The
# clock nets keep their wires.
if {[llength $names] || [llength $crossing] || [llength $clock_crossing]} {
  clear_signal_wires $block
}
filler_placement $::env(FILL_CELLS)
check_placement
set markers [route_eco $block $build_dir/reports/5_3_hold.drc.rpt $route_end_iteration]
clear_dont_touch $block
close_finish_stage 5_3_hold
if {$markers} {
  error "eco hold: detailed routing ended with $markers DRC markers"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_3_hold.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_3_hold.spef
}
report_finish_stage 5_3_hold
