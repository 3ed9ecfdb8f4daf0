source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl

set clock_tree_built 1
open_finish_stage 5_route $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
# Nets that the repair creates or changes are estimated from placement; the
# others keep their extracted wires. Without a source, a new net had no wire
# at all (its load was its pins'), which is part of why setup read better
# here than after the routing below.
est::set_parasitics_src placement
report_wns
report_worst_slack -min

# Clock gates are clocked about 150 ps ahead of their registers, so their
# enables have the least time of any path. The placer left the driver of
# u_drain/u_spare_gate's enable, an AOI21x1 (the library's largest), 29 um
# from the gate; sign-off read -0.8 ps there (run slice_clock_wires), and a
# buffer on the wire read worse, since the gate's setup time follows the
# enable's slew. A gate's enable that is within the setup margin below, and
# whose only load is the gate, gets its driver moved beside the gate; the
# driver's nets are then estimated from the new placement. On 5_route of run
# slice_clock_wires that moved two drivers, and the enables read +37.0 and
# +45.5 ps after repair_design, against +5.4 and +18.7 (a diagnostic session).
proc move_gate_enable_drivers {block margin distance} {
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach pin [get_pins -hierarchical */ENA] {
    set path [find_timing_paths -to $pin -path_delay max]
    if {$path eq "" || [get_property $path slack] > $margin} continue
    set gate [sta::sta_to_db_inst [$pin instance]]
    set net [[$gate findITerm ENA] getNet]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} continue
    lassign [$gate getLocation] gx gy
    lassign [$driver getLocation] dx dy
    set far [expr {double(abs($gx - $dx) + abs($gy - $dy)) / $dbu}]
    if {$far <= $distance} continue
    $driver setLocation [expr {$gx - [[$driver getMaster] getWidth]}] $gy
    # Reconnecting the pins drops the moved nets' extracted parasitics, so
    # that the repair estimates them from the new placement.
    foreach iterm [$driver getITerms] {
      set n [$iterm getNet]
      if {$n eq "NULL" || [$n getSigType] in {POWER GROUND}} continue
      $iterm disconnect
      $iterm connect $n
    }
    puts [format "eco: %s (%s) moved %.1f um to the clock gate %s, enable slack %.1f ps" \
      [$driver getName] [[$driver getMaster] getName] $far [$gate getName] [get_property $path slack]]
    lappend moved [$driver getName]
  }
  return $moved
}

# repair on the routed wires
# Setup is repaired 20 ps and slews 15% beyond the limits, for the
# difference between the estimate of a rerouted net and its extraction.
# Every signal net is routed again below, which moved setup at SS from
# +0.4 ps to -17.5 ps after a repair 10 ps beyond the limit (run
# slice_returns); the threshold voltage swaps of 5_3_eco then reached +2.4 ps,
# and sign-off's own extraction read -1.9 ps on an input to a clock gate's
# enable whose cells were SLVT already.
# The margin is the setup repair's and 10 ps, for the reading after routing.
set moved [move_gate_enable_drivers $block 30.0 10.0]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15
repair_timing -setup -setup_margin 20.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# Cells that kept their master are locked while the new and resized ones are
# legalised, so that only those move. Without it, the legaliser moved clock
# gates and root buffers, whose nets carry the tree's non-default rule (twice
# the spacing on M1 to M3), and their rerouting left 506 markers at the rails
# that twelve iterations and a second routing of the nets did not clear.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {$name in $moved} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place while the others were legalised"

# Every signal net loses its wires and is routed again from its guides, and
# the clock nets keep theirs. Run slice_returns routed only the nets of new,
# resized or moved cells (777): the router then stalled at 169 markers, shorts
# and spacing on M2 and M3 beside the new buffers and the upsized gates, and
# routing the nets at the markers again from scratch, in two more rounds,
# left the same 169. The full routing of the same placement (stage 5_route)
# ends clean, so the ECO routes the signal nets the same way, with the full
# routing's iteration limit, at the cost of about 40 minutes.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: $touched signal nets to route again"
# The incremental global routes may overflow where the new buffers sit: with
# setup repaired 20 ps beyond the limit (8 cells sized up, 175 buffers, 114
# hold buffers) the router stopped on GRT-0232 (run slice_clock_wires). The
# detailed router routes every signal net again and finds room, and the
# stage fails on any marker it leaves; the overflow is in the congestion
# report.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_2_eco.congestion.rpt
# The tree's non-default rules (CTS_NDR_*, default widths at twice the
# spacing) come off every net before the ECO's routing; the wires stay as
# routed. Read back with them, the routed slice of run slice_returns showed
# 247 spacing markers between the tree's nets and the rails at the clock
# gates' and buffers' own pins on M1 and M2 (a diagnostic run of the router
# on the unchanged database), where the rule's spacing can't be kept.
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "eco: $cleared clock nets without the tree's non-default rule"
filler_placement $::env(FILL_CELLS)
check_placement

# Any marker left after the full routing's iteration limit has its nets
# routed again from scratch, with a shorter limit.
set drc_report $build_dir/reports/5_2_eco.drc.rpt
set eco_iterations 12

# Routing can stop on a pin without access point (DRT-1231) beside a new
# cell, on a net that was not changed. That net loses its wires and routing
# starts again. A caught error holds only the message number, so the pin is
# read from a copy of the router's output.
set transcript $build_dir/reports/5_2_eco.route.log
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  utl::teeFileBegin $transcript
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  set stream [open $transcript]
  set text [read $stream]
  close $stream
  if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  # The router prints the name with bare brackets, which the database
  # escapes, so the name is looked up as printed and then with them escaped.
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  puts "eco: DRT-1231 on $pin, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
for {set round 1} {$round <= 2 && [drt::detailed_route_num_drvs]} {incr round} {
  set stream [open $drc_report]
  set names [lsort -unique [regexp -all -inline -- {net:\S+} [read $stream]]]
  close $stream
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round routes [llength $names] nets at markers again"
  detailed_route -output_drc $drc_report -droute_end_iter $eco_iterations -verbose 1
}

# The database is written ahead of the extraction, which drops the router's
# patches.
close_finish_stage 5_2_eco
set markers [drt::detailed_route_num_drvs]
puts "eco: $markers DRC markers"
if {$markers} {
  error "eco: detailed routing ended with $markers DRC markers"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_2_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}
report_finish_stage 5_2_eco
