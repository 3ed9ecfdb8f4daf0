# clock tree
set clock_port core_clk
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set macro_cluster_size 2
set macro_cluster_diameter 4
set repair_corners {ss ff}
# above the SDC's 5 ps, for the 4 to 6 ps by which hold inside the slice reads
# worse in flat timing at the top
set hold_margin 12.0

# routing
set clock_min_routing_layer M4
set layer_adjustment 0.25
set repair_rounds 3
set route_end_iteration 64

# repair on the routed wires, with room for sign-off's own extraction
set eco_setup_margin 5.0

# final
set gds_allow_empty {fake.*}

# views
set view_dir $build_dir/views
set view_corners {ss tt ff}
