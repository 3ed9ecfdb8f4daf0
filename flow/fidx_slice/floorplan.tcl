source flow/fidx_slice/settings.tcl
source flow/common/load.tcl
source flow/common/scan.tcl

read_libraries
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# scan flops
# scan_replace crashes on this platform, so the swap is done in odb
set swapped [swap_scan_flops $block scan_en]
puts "floorplan: $swapped flops swapped to scan flops"

# synthesis buffers are rebuilt by repair_design once the cells are placed
remove_buffers

# core size
# The width follows the macro row and its channels, and the depth gives the
# target utilization over the final cells and the macros.
set dbu [$block getDbUnitsPerMicron]
set cell_area [std_cell_area $block]
set macro_area 0.0
set row_width 0.0
foreach inst [macro_instances $block] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set macro_area [expr {$macro_area + $width * $height}]
  set row_width [expr {$row_width + $width}]
}
set pairs [expr {[llength [macro_instances $block]] / 2}]
set site_width 0.054
set core_width [expr {ceil(($row_width + $pairs * $channel_width) / $site_width) * $site_width}]
set final_cell_area [expr {$cell_area * (1.0 + $added_cell_fraction)}]
set core_area [expr {($final_cell_area + $macro_area) / $target_utilization}]
# depth in steps of 2.16 um, a multiple of both the row height and the M4 pitch,
# so that the north edge stays on the M4 tracks of the macro pins
set depth_step 2.16
set core_height [expr {ceil($core_area / $core_width / $depth_step) * $depth_step}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_flow_options

close_stage 2_1_floorplan
