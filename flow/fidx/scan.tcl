source flow/fidx/settings.tcl
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/fidx/scan_chains.tcl

open_stage 3_1_global_place
set block [ord::get_db_block]

# scan chains
# Chains are stitched once the flops have places, so that each runs through its
# own neighbourhood. The slices' scan inputs are tied to the top's scan inputs in
# the RTL, and every one of them is moved onto its chain here.
set chains [build_scan_chains $block $scan_chain_count $slice_chain_count $scan_column_width $lockup_latch]
write_chain_list $chains $build_dir/scan_chains.txt

# port buffers
# The ports are buffered only now, so that the scan ports, which the chains
# have just reached, get their buffers like the others.
buffer_ports -inputs -outputs

close_stage 3_2_scan
