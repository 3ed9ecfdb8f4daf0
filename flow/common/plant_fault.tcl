# FAULT names the fault, FAULT_SOURCE the clean database and FAULT_TARGET the copy
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set first [lindex $macros 0]
set second [lindex $macros 1]
lassign [$first getOrigin] x y
foreach inst $macros {
  $inst setPlacementStatus PLACED
}

switch $::env(FAULT) {
  macro_overlap {
    $second setOrient R0
    $second setLocation [expr {[[$first getBBox] xMin] + 1000}] [[$first getBBox] yMin]
  }
  macro_off_track {
    $first setLocation $x [expr {$y - 24}]
  }
  macro_outside_core {
    $first setLocation $x [expr {$y + 5000}]
  }
  supply_open {
    [[lindex $cells 0] findITerm VDD] disconnect
  }
  cell_in_channel {
    set box [$second getBBox]
    [lindex $cells 0] setLocation [expr {[[$first getBBox] xMax] + 1000}] [expr {[$box yMin] + 2000}]
  }
  pin_off_edge {
    set bterm [$block findBTerm bc_valid]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    set left [$box xMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    set depth [expr {[$box yMax] - [$box yMin]}]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $left [expr {[$die yMax] - $depth}] [expr {$left + $width}] [$die yMax]
    $pin setPlacementStatus PLACED
  }
  macro_turned {
    $first setOrient [expr {[$first getOrient] eq "MY" ? "R0" : "MY"}]
  }
  chain_broken {
    set flops {}
    foreach inst $cells {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect
  }
  default {
    error "plant_fault: unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_TARGET)
