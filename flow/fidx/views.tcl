# VIEW_DB names the database, VIEW_CORNER the corner (ss, tt or ff), VIEW_SPEF
# its parasitics, VIEW_DIR the folder, VIEW_SDC the SDC and VIEW_SLICE_LIB the
# slice's SS view, beside which its other corners lie
source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
set ::env(ADDITIONAL_LIBS) $::env(VIEW_SLICE_LIB)
source flow/fidx/corners.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set sdc_file $::env(VIEW_SDC)
file mkdir $view_dir

# one corner to a session
# With several corners loaded, every view gets the slow clock-to-output, which
# hides hold misses in the chip.
read_corner_libraries $corner
read_db $::env(VIEW_DB)

# The views are written in the flow mode, where scan_en and test_mode are free,
# so that the scan pins keep their arcs. The SDC leaves out its driving cell,
# which would otherwise be counted into every arc of the view.
set clock_tree_built 1
set sdc_views 1
set_flow_options
read_spef $::env(VIEW_SPEF)

# the chip adds its own latency up to the clock ports
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
