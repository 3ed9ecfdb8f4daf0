source flow/fidx_slice/settings.tcl
source flow/common/load.tcl

open_stage 3_2_scan
estimate_parasitics -placement

# sign-off wants a buffer between every switching port and the logic
buffer_ports -inputs
repair_design
repair_tie_fanout -separation 2.0 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout -separation 2.0 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]

# setup only, since hold is repaired after the clock tree is built
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

close_stage 3_3_resize
