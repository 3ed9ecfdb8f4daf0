source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source eco/fidx_slice_settings.tcl
source eco/common.tcl
source eco/local.tcl
source eco/frozen_clock.tcl

# buffer beside an output pin that is still over the limit on the extraction
set eco_port_buffer BUFx4f_ASAP7_75t_SL

# local repair on the extracted wires of the first round
# The first round (eco/fidx_slice.tcl) judges its new nets on placement
# estimates, and legalization then moved new buffers up to 37 um from where
# the repair put them: its 9 transition misses on the estimates were 21 once
# routed and extracted, and 12 after the swaps of 6_2_swaps (run
# revb_slice_output_margin). This round repairs on the extraction, where
# only its own new nets are estimated, and routes only the nets of the cells
# that it adds, sizes or moves.
set clock_tree_built 1
read_corner_libraries $repair_corners
read_db $build_dir/6_1_eco.odb
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set kept [keep_clock_wires $block]
set exposure $build_dir/reports/local.exposure
file delete $exposure
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
est::set_parasitics_src placement
report_exposure extracted $exposure

# The first session's slow clock nets keep their clearance.
clear_slow_clock_nets $block $eco_slew_limit $build_dir/reports/reva.slew.rpt $eco_clock_clearance_tracks

# Output ports over the limit on the extraction: the repair judges their
# nets on placement estimates, and left dr_data[57] at 94.5 ps with its
# driver's pin at 86.2 ps, 14.7 ps of wire before the port (a first try).
report_check_types -max_slew -violators -digits 1 > $build_dir/reports/local.extracted_slew.rpt
set slow_ports [slow_output_ports $block $eco_return_ports $eco_slew_limit $build_dir/reports/local.extracted_slew.rpt]

remove_fillers
global_route -start_incremental
freeze_clock_tree $block
set before [instance_state $block]

swap_slew_drivers $block $build_dir/reports/local.slew.rpt
set returns [get_ports $eco_return_ports]
set_max_transition $eco_output_slew_limit $returns
repair_design -slew_margin $eco_slew_margin
set restored [expr {[restore_crowded_sizes $block $before] + [restore_clock_cells $block $kept $before]}]
for {set round 1} {$round <= 2 && $restored} {incr round} {
  repair_design -slew_margin $eco_slew_margin
  set restored [expr {[restore_crowded_sizes $block $before] + [restore_clock_cells $block $kept $before]}]
}
set_max_transition $eco_slew_limit $returns
# Each such port gets a buffer beside its pin, which drives the port's load
# over a short wire.
foreach name $slow_ports {
  set port [$block findBTerm $name]
  set box [$port getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  # without -buffer_name the command crashes in makeNewInstName (signal 11)
  set buffer [insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [[$port getNet] getName]] \
    -location $location -buffer_name eco_port_buffer -net_name eco_port_net]
  puts "eco: output $name buffered by [get_full_name $buffer] at $location"
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_exposure repaired $exposure

place_new_cells $block $before
# Every signal net is routed again, as in the first session. Routing only
# the 265 nets of changed cells beside the held clock wires stalled at 90
# markers, most of them shorts between signal nets away from any clock
# wire, through 64 iterations and two rounds on the nets at the markers.
clear_signal_wires $block
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_local.congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement
clear_dont_touch $block
set markers [route_beside_clock_wires $block $kept $build_dir/reports/6_1_local.drc.rpt $eco_route_iterations]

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
report_finish_stage 6_1_local
