source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source eco/fidx_slice_settings.tcl

set corner $::env(VIEW_CORNER)
file mkdir $view_dir

# one corner to a session
# With several corners loaded, every view gets the slow clock-to-output, which
# hides hold misses at the top.
read_corner_libraries $corner
read_db $build_dir/6_final.odb
set clock_tree_built 1

# The views are written in the flow mode, where scan_en and test_mode are free,
# so that the scan pins keep their arcs. The SDC leaves out its driving cell,
# which would otherwise be counted into every arc of the view.
set sdc_views 1
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
read_spef $build_dir/6_final.spef

# the top adds its own latency up to the slice's clock pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
