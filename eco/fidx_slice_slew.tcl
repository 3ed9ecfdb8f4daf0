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

# transition on the second session's routing
# The second session (eco/fidx_slice_local.tcl) routes every signal net again,
# and nets that its repair judged under the limit on the first session's
# extraction can come out over it: in run rebuild_revb_slice_2 the BUFx24 net
# g_queue[2].u_queue/net7523 (39 loads) read 96 ps at SS at its farthest
# loads once routed, and the output dr_kind[1] 91.2 ps, which failed the
# sign-off's transition check. Its SLVT twin took that net only to 93.5 ps (a
# diagnostic session). This session buffers the load pins over the limit on
# the second session's extraction, repairs the transition alone, with no
# margin, on that extraction, buffers the output ports still
# over the limit beside their pins, and routes only the nets of the cells
# that it adds, sizes or moves, beside the held clock wires. It repairs no
# hold and no setup: the swaps session after it repairs setup by swaps.
set clock_tree_built 1
read_corner_libraries $repair_corners
read_db $build_dir/6_1_local.odb
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set kept [keep_clock_wires $block]
set exposure $build_dir/reports/slew.exposure
file delete $exposure
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_1_local.spef
}
est::set_parasitics_src placement
report_exposure extracted $exposure

# The first session's slow clock nets keep their clearance.
clear_slow_clock_nets $block $eco_slew_limit $build_dir/reports/reva.slew.rpt $eco_clock_clearance_tracks

report_check_types -max_slew -violators -digits 1 > $build_dir/reports/slew.extracted_slew.rpt
set slow_ports [slow_output_ports $block $eco_return_ports $eco_slew_limit $build_dir/reports/slew.extracted_slew.rpt]

remove_fillers
global_route -start_incremental
freeze_clock_tree $block
set before [instance_state $block]

# The load pins over the limit on the extraction get a buffer of their own
# at their centroid, on each net, ahead of repair_design. A first run of this
# session left that repair alone: it buffered three nets, judged them on
# placement estimates, and net7523's loads read 96.5 ps at SS again once
# routed.
set eco_load_buffer BUFx12f_ASAP7_75t_SL
set slow_loads {}
set stream [open $build_dir/reports/slew.extracted_slew.rpt]
foreach line [split [read $stream] "\n"] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  dict lappend slow_loads [get_full_name $net] $pin
}
close $stream
set count 0
dict for {name pins} $slow_loads {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
  set buffer [insert_buffer -buffer_cell $eco_load_buffer -net [get_nets $name] -load_pins $pins \
    -location $location -buffer_name eco_load_buffer -net_name eco_load_net]
  puts "eco: [llength $pins] loads of $name over the limit buffered by [get_full_name $buffer] at $location"
  incr count
}
puts "eco: $count nets with loads over the limit buffered at those loads"

repair_design -slew_margin 0
set restored [expr {[restore_crowded_sizes $block $before] + [restore_clock_cells $block $kept $before]}]
for {set round 1} {$round <= 2 && $restored} {incr round} {
  repair_design -slew_margin 0
  set restored [expr {[restore_crowded_sizes $block $before] + [restore_clock_cells $block $kept $before]}]
}
foreach name $slow_ports {
  set port [$block findBTerm $name]
  set box [$port getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  # without -buffer_name the command crashes in makeNewInstName (signal 11)
  set buffer [insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [[$port getNet] getName]] \
    -location $location -buffer_name eco_slew_port_buffer -net_name eco_slew_port_net]
  puts "eco: output $name buffered by [get_full_name $buffer] at $location"
}
report_exposure repaired $exposure

place_new_cells $block $before
set names [without_clock_nets $block [changed_cell_nets $block $before]]
puts "eco: [llength $names] nets of new, resized or moved cells to route again"
clear_net_wires $block $names
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_slew.congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement
clear_dont_touch $block
set markers [route_beside_clock_wires $block $kept $build_dir/reports/6_1_slew.drc.rpt $eco_route_iterations]

close_finish_stage 6_1_slew
if {$markers} {
  error "eco: detailed routing ended with $markers DRC markers"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_1_slew.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_1_slew.spef
}
report_exposure routed $exposure
report_finish_stage 6_1_slew
