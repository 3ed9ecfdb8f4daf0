source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl

open_finish_stage 3_place $repair_corners

# tree
# Macro clusters of at most the two clock pins of one SRAM give every SRAM a
# leaf of its own, which the builder balances against the registers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $macro_cluster_size -macro_clustering_max_diameter $macro_cluster_diameter \
  -repair_clock_nets
puts "cts: [buffer_macro_clock_pins [ord::get_db_block]] SRAM clock pins buffered"
# The SRAM clock pins' wires take the default width. At twice the width and
# spacing (a non-default rule), sign-off's routing check of run slice_returns
# found 117 errors on those wires on M4 and M5 (Rect_Only, spacing, corner
# spacing to VDD, and shorts into the flow tables' obstruction at their
# pins), which the detailed router had not reported, and the flow tables'
# pins still read 99.4 and 100.2 ps at SS, over Rev B's 90 ps.
detailed_placement

# port budgets against the mean register arrival
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_wns
report_worst_slack -min

# repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# hold buffers on the long SRAM input wires break the slew limit
repair_design
detailed_placement
optimize_mirroring
check_placement

close_finish_stage 4_cts
estimate_parasitics -placement
report_finish_stage 4_cts
