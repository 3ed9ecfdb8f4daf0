# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 25
# the widest leaf of the clock tree before it is split in two (cts.tcl), um;
# at 40 um a gated leaf of u_index_fifo whose registers spread just under it
# read 75.9 ps of clock slew at TT once routed (run release_clean_rebuild,
# second top)
set clock_max_wire 30
# the register tree's binary trunk along the south strip (cts.tcl): the
# widest stretch of strip on one tap, the longest branch wire between two of
# its buffers, in um, and its buffer
set register_tap_width 24.0
set register_trunk_wire 60.0
set register_trunk_buffer BUFx24_ASAP7_75t_L
# where the trunk's registers are aimed against the mean register arrival
# on estimated wires (ps; cts.tcl)
set register_trunk_target -20.0
# wire limit of repair_clock_nets after the leaf splits (cts.tcl): series
# buffers on branch nets at 50 um made the late port registers (cts.tcl)
set clock_repair_wire 80
set slice_root_buffer BUFx24_ASAP7_75t_L
set slice_column_buffer BUFx24_ASAP7_75t_L
set slice_bend_buffer BUFx12_ASAP7_75t_L
set slice_leaf_buffer BUFx12_ASAP7_75t_L
set slice_root_y 1.5
set slice_column_y 26.0
set slice_leaf_gap 1.0
set slice_repeater_buffer BUFx12_ASAP7_75t_L
set slice_repeater_spacing 52.0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_corners {ff}
set balance_steps 16
set balance_tolerance 10.0
# a gate still late after the balance tries the nearest of the tree's buffers
set gate_rehang_candidates 6
set repair_corners {ss ff}
set report_corners {ss tt ff}
set hold_margin 10.0
set hold_buffer_percent 40

# routing
set clock_min_routing_layer M4
set layer_adjustment 0.25
# vertical layers blocked in the vertical channels during global routing
# (global_route.tcl)
set channel_layers {M3 M5}
set congestion_iterations 30
set route_end_iteration 64
set reroute_iterations 12
set wire_rc_scale 1.3
set repair_rounds 1
set slew_margin 25

# final
set gds_allow_empty {fake.*}
