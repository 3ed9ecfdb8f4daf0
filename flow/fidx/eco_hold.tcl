source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl
source eco/common.tcl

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
set crossing_spacing 0.096
report_check_types -max_slew -violators > $build_dir/reports/5_3_hold.slew.rpt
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
foreach line $slew_lines {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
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
  dict set crossing [$net getName] 1
}
set crossing [dict keys $crossing]
remove_fillers
global_route -start_incremental
if {[llength $crossing]} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set crossing_rule [odb::dbTechNonDefaultRule_create $block crossing_m7]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [odb::dbTechLayerRule_create $crossing_rule $layer]
    $rule setWidth [$layer getWidth]
    if {[$layer getName] eq "M7"} {
      $rule setSpacing [expr {round($crossing_spacing * $dbu)}]
    } else {
      $rule setSpacing [$layer getSpacing]
    }
  }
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
  clear_net_wires $block $crossing
}
puts "eco hold: [llength $crossing] nets over the south slices and over the transition limit get rule crossing_m7"
repair_timing -hold -hold_margin $eco_hold_margin
place_new_cells $block $before

# the nets of new cells lose their wires
set names {}
dict for {name state} [instance_state $block] {
  if {[dict exists $before $name]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
}
set names [lsort -unique $names]
puts "eco hold: [llength $names] nets of new cells to route again"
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
if {[llength $names] || [llength $crossing]} {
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
