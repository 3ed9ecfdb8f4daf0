source flow/fidx/settings.tcl
source flow/common/load.tcl
source flow/common/scan.tcl

read_libraries
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# scan flops
# scan_replace crashes on this platform, so the swap is done in odb. Flops with
# an asynchronous reset have no scan twin and stay as they are.
set swapped [swap_scan_flops $block scan_en]
puts "floorplan: $swapped flops swapped to scan flops"

# The reset synchronizers that assert at a clock edge and the hold flag's
# synchronizer keep their flops with a reset pin tied off, which have no scan
# twin. No chain may run through a synchronizer, so a swapped one stops the
# flow.
set synchronizers {u_core_reset_sync/* u_core_fifo_reset_sync/* u_stg_reset_sync/* u_stg_fifo_reset_sync/*
  u_index_fifo/u_held_sync/*}
foreach inst [$block getInsts] {
  foreach pattern $synchronizers {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      error "floorplan: synchronizer flop [$inst getName] was swapped to a scan flop"
    }
  }
}

# synthesis buffers are rebuilt by repair_design once the cells are placed
remove_buffers

# die size
# Three columns of two slices stand on the south strip, with one channel between
# columns and one between the rows. Column pitch and row pitch are rounded down
# so that the channels never exceed their width.
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set column_pitch [expr {floor(($slice_width + $column_channel) / $slice_x_grid) * $slice_x_grid}]
set row_pitch [expr {floor(($slice_height + $row_channel) / $row_height) * $row_height}]
set west [expr {ceil($side_margin / $slice_x_grid) * $slice_x_grid}]
set south [expr {ceil($strip_depth / $row_height) * $row_height}]
set die_width [expr {ceil((2 * $west + 2 * $column_pitch + $slice_width) / $slice_x_grid) * $slice_x_grid}]
set die_height [expr {ceil(($south + $row_pitch + $slice_height + $north_margin) / $row_height) * $row_height}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, channels %.3f and %.3f um" \
  $slice_width $slice_height $die_width $die_height \
  [expr {$column_pitch - $slice_width}] [expr {$row_pitch - $slice_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)
set_flow_options

close_stage 2_1_floorplan
