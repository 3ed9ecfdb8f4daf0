source flow/fidx_slice/settings.tcl
source flow/common/load.tcl

open_stage 2_2_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pin order on the south edge, west to east
# The broadcast fields keep the order of their bits in the record, which is the
# order of the top's buses. The drain bus and the status flags return from the
# east half towards the arbiter, and clock, reset and test pins sit in between.
set broadcast [concat \
  [bus_bits bc_src 128] [bus_bits bc_dst 128] [bus_bits bc_pp 40] \
  [bus_bits bc_offset 32] [bus_bits bc_tag 20] [bus_bits bc_index 8] \
  bc_sel bc_kind bc_valid]
set middle [concat \
  [bus_bits scan_in 4] scan_en test_mode [bus_bits slice_id 3] \
  core_rst_n core_clk [bus_bits scan_out 4]]
set returns [concat \
  bc_ready st_init_done st_swapped st_bank_busy st_flow_busy \
  dr_ready dr_valid [bus_bits dr_kind 2] [bus_bits dr_bank 2] \
  [bus_bits dr_addr 8] [bus_bits dr_data 64]]

set ordered [concat $broadcast $middle $returns]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $ordered [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no place in the pin order"
  }
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "pins: pin order names [llength $ordered] ports, the block has [llength [$block getBTerms]]"
}

set track_offset 0.012
set track_pitch 0.048
set middle_pitch [expr {4 * $track_pitch}]

proc place_group {names west east} {
  global pin_layer pin_depth track_offset track_pitch
  set step [expr {($east - $west) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {$west + $index * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    incr index
  }
}

set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set center [expr {($west + $east) / 2}]
set middle_half [expr {[llength $middle] * $middle_pitch / 2}]
place_group $broadcast [expr {$west + 1.0}] [expr {$center - $middle_half - 2.0}]
place_group $middle [expr {$center - $middle_half}] [expr {$center + $middle_half}]
place_group $returns [expr {$center + $middle_half + 2.0}] [expr {$east - 1.0}]

close_stage 2_3_pins
