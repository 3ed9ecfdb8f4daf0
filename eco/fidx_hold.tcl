source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl
source eco/fidx_settings.tcl
source eco/common.tcl
source eco/local.tcl
source eco/crossings.tcl
source eco/m7_runs.tcl
source eco/frozen_clock.tcl
source eco/fidx_clock_clearance.tcl

# hold and the last crossings, on the extraction of the local routes
# Hold is repaired here, on the extraction of 6_1_local, which read -0.3 ps
# at FF in run revb_top_local_wires, when that session still drew a clock
# branch net again. The crossings are held, since the global router here
# lacks the slices' routing view and would draw a new net across them on M2
# and M3.
# The same extraction read 4 crossings over 90 ps (104.7 to 111.8 ps) that
# were at most 84.4 ps before. Each was rerouted by eco/fidx_local.tcl to
# make room for a ruled net, and lies on M7 between two crossings without
# the rule at the minimum pitch, in a gap of six tracks between two ruled
# nets (a diagnostic session read their neighbours). Each crossing over
# crossing_slew_limit and its unruled neighbours one track away get the
# rule and lose their wires, and keep their guides.
set eco_slew_limit 90.0
set crossing_spacing 0.096
set crossing_slew_limit 85.0
set m7_pitch 0.064
set neighbour_overlap 50.0

set clock_tree_built 1
read_corner_libraries $repair_corners
read_db $build_dir/6_1_local.odb
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set kept [keep_clock_wires $block]
# The first session's slow clock nets keep their clearance.
clear_slow_clock_sinks $block $eco_slew_limit $build_dir/reports/reva.slew.rpt $eco_clock_clearance_tracks
set exposure $build_dir/reports/hold.exposure
file delete $exposure
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_1_local.spef
}
est::set_parasitics_src placement
report_exposure extracted $exposure

set_max_transition $crossing_slew_limit [current_design]
report_check_types -max_slew -violators -digits 1 > $build_dir/reports/hold.extracted_slew.rpt
set_max_transition $eco_slew_limit [current_design]
set dbu [$block getDbUnitsPerMicron]
set crossing_names [crossing_nets $block]
set slow_names [slow_sink_nets $block [read_slew_violators $build_dir/reports/hold.extracted_slew.rpt] \
  $crossing_slew_limit $crossing_names]
set neighbour_names [m7_plain_neighbours $block $slow_names $crossing_names \
  [expr {round($m7_pitch * $dbu)}] [expr {round($neighbour_overlap * $dbu)}]]
set ruled_names [lsort -unique [concat $slow_names $neighbour_names]]
puts "eco: [llength $slow_names] crossings over $crossing_slew_limit ps and [llength $neighbour_names] unruled neighbours get rule crossing_m7"

remove_fillers
global_route -start_incremental
freeze_clock_tree $block
set before [instance_state $block]
set crossing [lmap name $crossing_names {get_nets $name}]
set_dont_touch $crossing
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch $crossing
report_exposure repaired $exposure
place_new_cells $block $before
set names [without_clock_nets $block [changed_cell_nets $block $before]]
puts "eco: [llength $names] nets of new, resized or moved cells to route again"
clear_net_wires $block $names
set rule [crossing_rule $block $crossing_spacing]
foreach name $ruled_names {
  [$block findNet $name] setNonDefaultRule $rule
}
clear_net_wires $block $ruled_names
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_1_hold.congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement
clear_dont_touch $block
set markers [route_beside_clock_wires $block $kept $build_dir/reports/6_1_hold.drc.rpt $eco_route_iterations]

close_finish_stage 6_1_hold
if {$markers} {
  error "eco: detailed routing ended with $markers DRC markers"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_1_hold.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_1_hold.spef
}
report_exposure routed $exposure
report_check_types -max_slew -violators -digits 1 > $build_dir/reports/6_1_hold.routed_slew.rpt
report_finish_stage 6_1_hold
