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
# The nearest row lies 35 to 42 um from an SRAM clock pin, and the Rev B trial
# on run slice_outline's routed slice found 97.7 ps of slew on one of them at
# SS, over Rev B's 90 ps, with a BUFx24 there still at 90.5 ps: the wire's
# resistance sets it. The frozen tree can't change in the Rev B ECO, so the
# wires from these buffers to their pins are routed here at twice the width
# and spacing, which halves their resistance.
create_ndr -name $macro_clock_ndr -width [list $clock_min_routing_layer:$max_routing_layer *2] \
  -spacing [list $clock_min_routing_layer:$max_routing_layer *2]
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_macro_* [$net getName]]} {
    assign_ndr -ndr $macro_clock_ndr -net [$net getName]
  }
}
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
