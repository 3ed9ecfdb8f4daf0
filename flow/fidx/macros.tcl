source flow/fidx/settings.tcl
source flow/common/load.tcl

open_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slots
# Slices 2c and 2c+1 form column c, the even one in the south row next to the
# strip that drives both. Origins sit on a 0.432 um grid, common to the site
# width and the M5 pitch, so that every slice pin lands on an M5 track of the top.
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set column_pitch [expr {floor(($slice_width + $column_channel) / $slice_x_grid) * $slice_x_grid}]
set row_pitch [expr {floor(($slice_height + $row_channel) / $row_height) * $row_height}]
set west [expr {ceil($side_margin / $slice_x_grid) * $slice_x_grid}]
set south [expr {ceil($strip_depth / $row_height) * $row_height}]

set placed 0
foreach inst [macro_instances $block] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    error "macros: unexpected macro [$inst getName]"
  }
  if {![regexp {_([0-9]+)$} [$inst getName] -> number] || $number > 5} {
    error "macros: [$inst getName] has no slice number"
  }
  set column [expr {$number / 2}]
  set row [expr {$number % 2}]
  set x [expr {$west + $column * $column_pitch}]
  set y [expr {$south + $row * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 6} {
  error "macros: found $placed slices, expected 6"
}

foreach inst [macro_instances $block] {
  set box [$inst getBBox]
  puts [format "macros: %-12s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

close_stage 2_2_macros
