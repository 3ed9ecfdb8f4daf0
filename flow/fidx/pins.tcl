source flow/fidx/settings.tcl
source flow/common/load.tcl

open_stage 2_2_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set middle [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pin order
# The record group runs west of the clocks in the data mover's order, and the
# index and test groups run east of them.
set west_pins [concat [bus rec_tdata 384] rec_tvalid rec_tlast rec_tready core_rst_n]
set east_pins [concat stg_rst_n idx_tready idx_tvalid idx_tlast [bus idx_tdata 128] \
  scan_en test_mode [bus scan_in 8] [bus scan_out 8]]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ordered [concat $west_pins core_clk stg_clk $east_pins]
if {[lsort $ports] ne [lsort $ordered]} {
  error "pins: pin order and ports differ"
}

proc spread {pins first last} {
  global pin_layer pin_depth
  set step [expr {($last - $first) / [llength $pins]}]
  set x [expr {$first + $step / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

spread $west_pins $side_margin [expr {$middle - $clock_gap}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $middle 0] \
  -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
place_pin -pin_name stg_clk -layer $pin_layer -location [list [expr {$middle + $clock_gap / 2}] 0] \
  -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
spread $east_pins [expr {$middle + $clock_gap}] [expr {$die_width - $side_margin}]

set pin_list [open $build_dir/reports/pin_order.txt w]
foreach name $ordered {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  puts $pin_list [format "%-16s %9.3f" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}
close $pin_list

close_stage 2_3_pins
