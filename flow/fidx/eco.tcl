source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set clock_tree_built 1
open_finish_stage 5_route $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set block [ord::get_db_block]

# The slices take their routing view ahead of any timing, since a master swap
# on a timed design crashes in the timer's arc comparison.
source flow/fidx/route_view.tcl
set blockages [route_view_begin]

# extraction of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_wns
report_worst_slack -min
report_check_types -max_slew -violators > $build_dir/reports/5_2_eco.slew_before.rpt

# repair on the extracted wires
# Slews are repaired 10% inside the limit and setup 10 ps beyond it, for the
# difference between the estimate of a rerouted net and its extraction.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Every net of a cell that is new, resized or moved loses its wires, so that
# the router takes it up again from the incremental guides.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/5_2_eco.congestion.rpt
route_view_end $blockages
filler_placement $::env(FILL_CELLS)
check_placement

# The router can stall for many iterations on its last few markers, so it
# stops early, and the nets at any marker left are routed again from scratch.
set drc_report $build_dir/reports/5_2_eco.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $eco_iterations -verbose 1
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

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_2_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}
report_check_types -max_slew -violators > $build_dir/reports/5_2_eco.slew_after.rpt
report_finish_stage 5_2_eco
