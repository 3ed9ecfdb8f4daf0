source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set clock_tree_built 1
open_finish_stage 4_cts $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

source flow/fidx/route_view.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set blockages [route_view_begin]

# vertical channels
# The nets from the strip to the row channel run about 118 um north. In run
# top_one_round, 204 of the 316 nets over the slew limit at sign-off ran
# mostly on M3 in the vertical channels between the slice columns and at
# the die's edges (23,101 um of M3 against 5,293 um of M7 on those nets),
# about 28 ohm/um after extraction, and their far ends reached up to
# 265.8 ps at SS. M3 keeps a share of its capacity in those channels for
# the channel cells' own connections, so that the long runs take M5 and
# M7. On the 4_cts database of that run, the guides of the 1,387 nets that
# span more than 80 um north to south held 27,529 um of M3 and 11,711 um of
# M5 without the adjustment, 11,588 and 25,979 um with 80% of M3 taken, and
# 7,387 and 29,486 um with 95% taken, each with no overflow (diagnostic
# sessions of global routing alone). Routed in run top_rehang_gates, the
# crossings then ran on M5 in the same channels, and 202 pins stayed over
# 120 ps at SS (317 before), up to 242.4 ps: the channels have no rows, so
# no repeater stands between the strip and the row channel, about 112 um.
# M5 was then kept out of them too, with 95% of both layers taken by a
# region adjustment (global routing alone on that run's 4_cts: 7,175 um of
# M3, 6,634 um of M5 and 141,973 um of M7 on the long nets, no overflow),
# and the next run's global routing still put the nets of the repair's
# long-wire buffers on M3 there: 27 pins over 120 ps on its estimates, up
# to 159.2 ps at wire28290/A, whose guide ran 110 um up M3 in the channel
# at the die's west edge (a diagnostic session on its 5_1_global_route).
# The channels have no rows, so no cell pin needs those layers there, and
# a routing blockage on each of them over each channel, beside each slice
# row, keeps them out entirely while the nets are routed globally. The
# blockages go with the slices' routing view, before detailed routing,
# which follows the guides. The outer channels reach the die's edges: with
# them ending at the core's, the same run's nets took M3 in the core margin
# instead (wire34913/A at 159.4 ps on the estimates, its guide 110 um up M3
# at x 0.57 to 1.14 um).
set dbu [$block getDbUnitsPerMicron]
set columns {}
set slice_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "${slice_master}_route" && [[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend slice_rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set slice_rows [lsort -unique -integer -index 0 $slice_rows]
set die [$block getDieArea]
set edges [list [$die xMin]]
foreach column $columns {
  lappend edges {*}$column
}
lappend edges [$die xMax]
foreach {left right} $edges {
  if {$right <= $left} continue
  foreach row $slice_rows {
    lassign $row bottom top
    foreach name $channel_layers {
      lappend blockages [odb::dbObstruction_create $block [[$db getTech] findLayer $name] $left $bottom $right $top]
    }
    puts [format "global route: %s blocked in the channel %.3f %.3f %.3f %.3f" $channel_layers \
      [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
  }
}

# global route
file mkdir $build_dir/reports
pin_access
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/reports/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_worst_slack -min
report_check_types -max_slew -violators

# repair on global route parasitics
# Extraction of the routed top gave 25 fF on two-pin nets that the global
# routes estimate at 18 to 20 fF, and up to 243 ps of slew where they showed
# 127 to 155 ps, so every layer's resistance and capacitance is raised by
# that ratio while slews and setup are repaired. Hold is repaired on the
# platform's own figures, since the raised ones make a short path look slower
# than it is. A routed repair on the extracted wires was tried instead and
# left the detailed router with 372,185 markers (run top_routed_eco). The
# second round repairs what the incremental routing of the first one moved.
# Run top_closure still ended with 286 pins over 120 ps on the extracted
# wires, most of them the inputs of long-wire buffers: a buffer that the
# repair puts over a slice is legalised into a channel or the strip, and the
# wire in front of it grows after it was judged. Slews are therefore repaired
# 25% inside the limit (90 ps, Rev B's own limit, on the raised figures).
# Run top_slew_rounds repaired in three rounds: the first found 2,489
# violations and left 365, the second and third left 379 and 398, so each
# round's legalisation undoes as much as it repairs, and the stage took
# 2 h 40 min. One round is kept (repair_rounds); the rest is the routed
# wires' to show.
set platform_rc {}
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    lappend platform_rc $layer $resistance $capacitance
  }
}
close $stream

proc scale_layer_rc {layers scale} {
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] \
      -capacitance [expr {$capacitance * $scale}]
  }
}

for {set round 1} {$round <= $repair_rounds} {incr round} {
  scale_layer_rc $platform_rc $wire_rc_scale
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  scale_layer_rc $platform_rc 1.0
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/5_1_global_route.congestion_repair_$round.rpt
  scale_layer_rc $platform_rc $wire_rc_scale
  estimate_parasitics -global_routing
  puts "global route: round $round leaves [sta::max_slew_violation_count] slew violations on the raised figures"
  scale_layer_rc $platform_rc 1.0
}

# nets over the south slices
# Every net from the strip to the row channel, or from a south slice's
# north edge to the strip, crosses a south slice, about 110 um with no row
# for a repeater. On the routed extraction of run top_channel_blockages,
# 1,385 such two-pin nets, each driven by a buffer, carried about 1.7 kohm
# (1.36 kohm of it on the crossing) and 31.4 fF, 28.3 fF of it coupling to
# the neighbouring M7 wires at the minimum spacing, and 59 far ends were
# over 120 ps at SS, up to 145.9 ps behind BUFx6f LVT. With the worst
# nets' drivers swapped, BUFx16f SLVT read 119.1 ps and BUFx24 SLVT
# 116.4 ps, so the wire sets the slew, and every crossing's driver becomes
# BUFx24 SLVT here; its own input is then repaired for slew with the
# crossings held (a diagnostic session on 5_2_eco of that run).
# That leaves the crossings over Rev B's 90 ps. The same extraction of
# five such nets, edited to a third of the coupling and twice the ground
# capacitance, read 52.8 to 58.1 ps behind BUFx16f SLVT, and 65.3 to
# 70.3 ps with half the coupling, so a rule of wider spacing on M7 would
# serve Rev B. It is written below and left off: in diagnostic sessions of
# global routing alone on that run's 4_cts, a rule of M7's next width
# (0.16 um at 0.072 um spacing, about four tracks a net) made the router
# drop it on 138 nets and more to remove overflow, and so did a rule of
# three times the minimum spacing (two tracks a net) on 30 nets and more,
# each routing every net again; given only to the swapped drivers' nets
# in the router's incremental mode, it had not ended after ten minutes.
set crossing_rule_name crossing_m7
set crossing_layer M7
set crossing_width 0.032
set crossing_spacing 0.096
# the rule is left off for now (see above)
set crossing_rule_on 0
set crossing_driver BUFx24_ASAP7_75t_SL
set crossing_keep_drivers {BUFx24_ASAP7_75t_SL}
set tech [$db getTech]
if {$crossing_rule_on} {
  set crossing_rule [odb::dbTechNonDefaultRule_create $block $crossing_rule_name]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [odb::dbTechLayerRule_create $crossing_rule $layer]
    if {[$layer getName] eq $crossing_layer} {
      $rule setWidth [expr {round($crossing_width * $dbu)}]
      $rule setSpacing [expr {round($crossing_spacing * $dbu)}]
    } else {
      $rule setWidth [$layer getWidth]
      $rule setSpacing [$layer getSpacing]
    }
  }
}
# The swaps and the rule go in inside the global router's incremental mode,
# which routes the swapped drivers' nets again, as in the repair above.
global_route -start_incremental
set south_bottom [lindex $slice_rows 0 0]
set south_top [lindex $slice_rows 0 1]
set crossing_nets {}
set crossing_swaps 0
set crossing_master [$db findMaster $crossing_driver]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set ys {}
  set driver NULL
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend ys $y
  }
  if {[llength $ys] < 2} continue
  if {[tcl::mathfunc::min {*}$ys] > $south_bottom || [tcl::mathfunc::max {*}$ys] < $south_top} continue
  if {$crossing_rule_on} {
    $net setNonDefaultRule $crossing_rule
  }
  lappend crossing_nets $net
  if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} {
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] && $master ni $crossing_keep_drivers} {
      $driver swapMaster $crossing_master
      incr crossing_swaps
    }
  }
}
puts "global route: [llength $crossing_nets] nets over the south slices, rule $crossing_rule_name [expr {$crossing_rule_on ? {set} : {not set}}], $crossing_swaps drivers become $crossing_driver"
# The repair reads estimates from placement, as the Rev B ECO does after
# its swaps, inside the same incremental mode: on the global routes'
# estimates it stopped on EST-0104 after the swaps, and with the mode
# closed before it, the placement of its buffers crashed the router.
estimate_parasitics -placement
set held [lmap net $crossing_nets {get_nets [$net getName]}]
set_dont_touch $held
repair_design -slew_margin $slew_margin
unset_dont_touch $held
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/5_1_global_route.congestion_drivers.rpt
estimate_parasitics -global_routing
report_wns
report_worst_slack -min

# fill ahead of detailed routing, so that no spacer lands beside a wire
filler_placement $::env(FILL_CELLS)
check_placement

# slices back
route_view_end $blockages

close_finish_stage 5_1_global_route
estimate_parasitics -global_routing
report_finish_stage 5_1_global_route

# overflow, read back from the router's grid
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set overflow 0
for {set level 2} {$level <= 7} {incr level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
      if {$excess > 0} {
        set overflow [expr {$overflow + $excess}]
      }
    }
  }
}
set metrics [open $build_dir/reports/5_1_global_route.metrics a]
puts $metrics [format "overflow %.0f" $overflow]
puts $metrics "slew_violations [sta::max_slew_violation_count]"
close $metrics
