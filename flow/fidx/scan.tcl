source flow/fidx/settings.tcl
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/fidx/scan_chains.tcl

open_stage 3_1_global_place
set block [ord::get_db_block]

# scan chains
# The RTL strings the slice chains from the scan inputs to the scan outputs,
# and the top's flops are stitched in behind them once they have places, so
# that each chain runs through its own neighbourhood.
set chains [build_scan_chains $block $scan_chain_count $scan_column_width $lockup_latch]
write_chain_list $chains $build_dir/scan_chains.txt

# port buffers
# The ports are buffered only now, so that the scan ports, which the chains
# have just reached, get their buffers like the others.
buffer_ports -inputs -outputs

close_stage 3_2_scan
