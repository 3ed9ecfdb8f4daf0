source flow/fidx_slice/settings.tcl
source flow/common/load.tcl
source flow/common/scan.tcl

open_stage 3_1_global_place
set block [ord::get_db_block]

# chains by location
set chains [order_scan_chains $block $scan_chain_count $scan_column_width $synchronizer_first_stages]
stitch_scan_chains $block $chains scan_in scan_out
write_scan_chains $chains $build_dir/scan_chains.txt
foreach flops $chains {
  puts "scan: chain of [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

close_stage 3_2_scan
