source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl
source eco/fidx_settings.tcl
source eco/common.tcl
source eco/crossings.tcl
source eco/frozen_clock.tcl
source eco/fidx_clock_clearance.tcl

# crossings on the extraction of the routed ECO
# After the routed ECO (eco/fidx.tcl) of run revb_top_crossing_rule, 8
# crossings over the south slices were from 90.0 to 117.7 ps at SS on its
# extraction (a diagnostic session read each net's wire and guides). None
# was over 90 ps on the Rev A extraction (65.3 to 89.4 ps), so none had the
# M7 spacing rule; the 108 that had it were at most 79.2 ps. Routing every
# signal net again had moved their neighbours on M7.
# The crossings over crossing_slew_limit get the rule and lose their wires,
# and keep their guides: the global router here lacks the slices' routing
# view (flow/fidx/route_view.tcl), and drew new guides for such nets on M2
# and M3 across the slices (the same diagnostic session). Only these nets are
# routed again; every other wire stays, so their neighbours' transitions hold
# but where the router moves a wire to make room.
# The same extraction read the 10 leaf buffer inputs on the register tree's
# branch net clknet_2_2__leaf_core_clk_regs at up to 111.9 ps, on 131 um of
# wire from its BUFx24, 74 um of it on M4. The clock wires are frozen, so
# that net is not drawn again and its pins keep their transition.
set eco_slew_limit 90.0
set crossing_spacing 0.096
set crossing_slew_limit 85.0

set clock_tree_built 1
read_corner_libraries $repair_corners
read_db $build_dir/6_1_eco.odb
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set kept [keep_clock_wires $block]
# The first session's slow clock nets keep their clearance.
clear_slow_clock_sinks $block $eco_slew_limit $build_dir/reports/reva.slew.rpt $eco_clock_clearance_tracks
set exposure $build_dir/reports/local.exposure
file delete $exposure
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
report_exposure extracted $exposure

set_max_transition $crossing_slew_limit [current_design]
report_check_types -max_slew -violators -digits 1 > $build_dir/reports/local.extracted_slew.rpt
set_max_transition $eco_slew_limit [current_design]
set slews [read_slew_violators $build_dir/reports/local.extracted_slew.rpt]
set crossing_names [slow_sink_nets $block $slews $crossing_slew_limit [crossing_nets $block]]
puts "eco: [llength $crossing_names] crossings over $crossing_slew_limit ps get rule crossing_m7"

global_route -start_incremental
set rule [crossing_rule $block $crossing_spacing]
foreach name $crossing_names {
  [$block findNet $name] setNonDefaultRule $rule
}
clear_net_wires $block $crossing_names
# The slices' abstract blocks M1 to M6 and leaves M7 over them short, so the
# global router counts overflow there that the detailed router does not meet.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_1_local.congestion.rpt
set markers [route_beside_clock_wires $block $kept $build_dir/reports/6_1_local.drc.rpt $eco_route_iterations]

# The database is written ahead of the extraction, which drops the router's
# patches.
close_finish_stage 6_1_local
if {$markers} {
  error "eco: detailed routing ended with $markers DRC markers"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_1_local.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_1_local.spef
}
report_exposure routed $exposure
report_check_types -max_slew -violators -digits 1 > $build_dir/reports/6_1_local.slew.rpt
report_finish_stage 6_1_local
