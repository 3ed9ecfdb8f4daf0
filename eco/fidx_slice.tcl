source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source eco/fidx_slice_settings.tcl
source eco/common.tcl
source eco/frozen_clock.tcl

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
# The output ports' own limit is lowered while the repair runs: their nets
# are routed again after it, and four of them came out at 90.8 to 94.5 ps
# once extracted (run revb_slice_gate_enables).
swap_slew_drivers $block $build_dir/reports/reva.slew.rpt
clear_slow_clock_nets $block $eco_slew_limit $build_dir/reports/reva.slew.rpt $eco_clock_clearance_tracks
set returns [get_ports $eco_return_ports]
set_max_transition $eco_output_slew_limit $returns
repair_design -slew_margin $eco_slew_margin
set restored [expr {[restore_crowded_sizes $block $before] + [restore_clock_cells $block $kept $before]}]
for {set round 1} {$round <= 2 && $restored} {incr round} {
  repair_design -slew_margin $eco_slew_margin
  set restored [expr {[restore_crowded_sizes $block $before] + [restore_clock_cells $block $kept $before]}]
}
set_max_transition $eco_slew_limit $returns

# setup, by threshold voltage swaps alone
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# hold buffers, at the endpoints
# Every signal net is routed again after the repair, and the extraction read
# the hold of the output dr_data[53] 8.7 ps worse than the placement estimate
# that the repair had judged (+4.1 against -4.6 ps at FF, run
# revb_slice_gate_enables). The output ports' hold is therefore repaired
# against a minimum output delay lowered by eco_output_hold_margin, and the
# SDC's own delay is put back before anything is written.
# The delays refer to the register that the SDC chose when it was read; a
# new choice, on the extracted wires, moved the slack by 4.1 ps more.
set chosen [array names ::clock_arrival::chosen core_clk,*]
if {[llength $chosen] != 1} {
  error "eco: the SDC chose [llength $chosen] reference registers for core_clk, not one"
}
set outside [list -clock core_clk -reference_pin $::clock_arrival::chosen([lindex $chosen 0])]
set probe [lindex [find_timing_paths -to $returns -path_delay min] 0]
set probe_port [get_property $probe endpoint]
set probe_slack [get_property $probe slack]
set_output_delay {*}$outside -min [expr {$eco_return_min_delay - $eco_output_hold_margin}] $returns
set lowered [get_property [lindex [find_timing_paths -to $probe_port -path_delay min] 0] slack]
puts [format "eco: output hold at %s %.1f ps, %.1f ps with the lowered delay" \
  [get_full_name $probe_port] $probe_slack $lowered]
if {abs($probe_slack - $lowered - $eco_output_hold_margin) > 0.05} {
  error "eco: the lowered output delay moved the hold slack of [get_full_name $probe_port] by [expr {$probe_slack - $lowered}] ps, not $eco_output_hold_margin"
}
repair_timing -hold -hold_margin $eco_hold_margin
set repaired [get_property [lindex [find_timing_paths -to $probe_port -path_delay min] 0] slack]
set_output_delay {*}$outside -min $eco_return_min_delay $returns
set restored [get_property [lindex [find_timing_paths -to $probe_port -path_delay min] 0] slack]
puts [format "eco: output hold at %s %.1f ps after the repair, with the SDC's delay" \
  [get_full_name $probe_port] $restored]
if {abs($restored - $repaired - $eco_output_hold_margin) > 0.05} {
  error "eco: the output delay of the SDC was not put back at [get_full_name $probe_port]"
}
report_exposure repaired $exposure

place_new_cells $block $before
clear_signal_wires $block
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_eco.congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement
clear_dont_touch $block
# No round of corner caps and no patch here: the next session (6_1_local)
# routes every signal net again, so the corner spacings are only counted.
set markers [route_beside_clock_wires $block $kept $build_dir/reports/6_1_eco.drc.rpt $eco_route_iterations 0 0]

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
