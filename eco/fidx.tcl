source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl
source eco/fidx_settings.tcl
source eco/common.tcl
source eco/local.tcl
source eco/frozen_clock.tcl
source eco/fidx_clock_clearance.tcl

set clock_tree_built 1
read_corner_libraries $repair_corners
read_db $build_dir/reva.odb
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build_dir/reports
set exposure $build_dir/reports/eco.exposure
file delete $exposure

# rev a wires
# The other nets keep their extracted wires, and nets that the repair
# creates or changes are estimated from placement. Without a source a new net
# had no wire at all, only its pins' load (a diagnostic session on the
# slice's 5_route). An estimate of every net from placement, over the
# extracted wires, stops repair_design (EST-0104); setting the source alone
# does not.
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/reva.spef
}
est::set_parasitics_src placement
report_exposure reva $exposure
report_checks -path_delay min -group_path_count 100 -format end -digits 1 -slack_max 0 \
  > $build_dir/reports/reva.hold.rpt

freeze_clock_tree $block
set before [instance_state $block]
set kept [keep_clock_wires $block]

remove_fillers
global_route -start_incremental

# transition
# Drivers are swapped to SLVT first. repair_design then sizes each driver
# before it buffers the driver's net.
swap_slew_drivers $block $build_dir/reports/reva.slew.rpt
clear_slow_clock_sinks $block $eco_slew_limit $build_dir/reports/reva.slew.rpt $eco_clock_clearance_tracks
# The nets over the south slices (flow/fidx/global_route.tcl) run about
# 110 um on M7 with no row for a repeater between their ends, and their
# drivers are BUFx24 SLVT already, so a buffer could only stand beside
# one end. Their capacitance is mostly coupling to the M7 wires beside
# them. On the routed extraction of the Rev A top of run
# top_crossing_drivers (5_2_eco), 217 pins were over 90 ps at SS, 112 of
# them such crossings, from 90.0 to 137.9 ps (a diagnostic session). Each
# crossing over the limit gets the rule that the Rev A hold stage gives
# those over 110 ps (flow/fidx/eco_hold.tcl): four times M7's minimum
# spacing since commit 8a691ee, three times before, and three times where
# the database has no rule yet. Its driver is swapped to its LVT twin and
# back. The swap was meant to make the incremental global routing draw the
# net's guide again with the rule; it does not (run revb_top_local_wires):
# the net keeps its Rev A guide, one M7 box, which serves, since the
# detailed router applies the rule. Every crossing is held while the
# transitions are repaired.
set crossing_spacing 0.096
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
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend ys $y
  }
  if {[llength $ys] < 2} continue
  if {[tcl::mathfunc::min {*}$ys] > $south_bottom || [tcl::mathfunc::max {*}$ys] < $south_top} continue
  lappend crossing [get_nets [$net getName]]
}
set crossing_rule [$block findNonDefaultRule crossing_m7]
if {$crossing_rule eq "NULL"} {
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
}
set slow_crossing {}
set stream [open $build_dir/reports/reva.slew.rpt]
set slew_lines [split [read $stream] "\n"]
close $stream
foreach line $slew_lines {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $crossing $net] < 0} continue
  dict set slow_crossing [[sta::sta_to_db_net $net] getName] 1
}
set slow_crossing [dict keys $slow_crossing]
foreach name $slow_crossing {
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
clear_net_wires $block $slow_crossing
puts "eco: [llength $slow_crossing] crossings over the transition limit get rule crossing_m7"
puts "eco: [llength $crossing] nets over the south slices held"
set_dont_touch $crossing
repair_design -slew_margin $eco_slew_margin
set restored [expr {[restore_crowded_sizes $block $before] + [restore_clock_cells $block $kept $before]}]
for {set round 1} {$round <= 2 && $restored} {incr round} {
  repair_design -slew_margin $eco_slew_margin
  set restored [expr {[restore_crowded_sizes $block $before] + [restore_clock_cells $block $kept $before]}]
}
unset_dont_touch $crossing

# setup, by threshold voltage swaps alone
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# hold buffers, at the endpoints
repair_timing -hold -hold_margin $eco_hold_margin
report_exposure repaired $exposure

place_new_cells $block $before

# The nets of new, resized or moved cells lose their wires, and the global
# router draws their guides; every other net keeps the guides of the Rev A
# global routing, which had the slices' routing view (flow/fidx/route_view.tcl).
# Routing every signal net again from guides that the global router draws
# without that view sent the buses round the slices, and left the detailed
# router with 372,185 markers (run top_routed_eco).
set names [without_clock_nets $block [changed_cell_nets $block $before]]
puts "eco: [llength $names] nets of new, resized or moved cells to route again"
clear_net_wires $block $names
# The slices' abstract blocks M1 to M6 and leaves M7 over them short, so
# the incremental routes may overflow there. The detailed router finds room.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_1_eco.congestion.rpt
# Then every signal net loses its wires and is routed from its guides, as in
# the Rev A routing stage, which ended clean. With the other nets' wires
# kept, the router met DRT-1231 on pins of unchanged cells beside the new
# buffers in three attempts and then stalled at 2,042 markers (run
# revb_top_local_routes). The clock nets keep their wires.
clear_signal_wires $block
filler_placement $::env(FILL_CELLS)
check_placement
clear_dont_touch $block
set markers [route_beside_clock_wires $block $kept $build_dir/reports/6_1_eco.drc.rpt $eco_route_iterations]

# The database is written ahead of the extraction, which drops the router's
# patches.
close_finish_stage 6_1_eco
if {$markers} {
  error "eco: detailed routing ended with $markers DRC markers"
}
set stream [open $build_dir/reports/reva.instances w]
puts $stream $before
close $stream

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_1_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
report_exposure routed $exposure
report_finish_stage 6_1_eco
