# CHECK_DB names the placed database, and FLOW_SETTINGS may name other settings
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/fidx_slice/settings.tcl"}]
source flow/common/load.tcl
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [macro_instances $block]

# utilization
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {([std_cell_area $block] + $macro_area) / $core_area}]
set lowest [expr {$target_utilization - [lindex $utilization_margin 0]}]
set highest [expr {$target_utilization + [lindex $utilization_margin 1]}]
puts [format "utilization %.3f, allowed %.2f to %.2f" $utilization $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $lowest $highest]
}

# macro row
set halo [expr {int(round($macro_halo * $dbu))}]
set channel [expr {int(round($channel_width * $dbu))}]
set keepouts {}
set pin_sides {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {[$box yMax] != [$core yMax]} {
    fail "macro $name is not on the north edge of the core"
  }
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set west [expr {$pin_x / max(1, $pins) < ([$box xMin] + [$box xMax]) / 2.0}]
  dict set pin_sides $name [expr {$west ? "west" : "east"}]
  lappend keepouts [list $name [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [dict get $pin_sides $name]
  set facing ""
  set gap 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set distance [expr {[$box xMin] - [$other_box xMax]}]
    } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set distance [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      continue
    }
    if {$facing eq "" || $distance < $gap} {
      set facing $other
      set gap $distance
    }
  }
  if {$facing eq ""} {
    fail "macro $name faces the core edge with its pins"
    continue
  }
  set facing_side [dict get $pin_sides [$facing getName]]
  if {$facing_side eq $side || [[$facing getMaster] getName] ne [[$inst getMaster] getName]} {
    fail "macro $name does not face its partner across a channel"
  }
  if {$gap < $channel - 1} {
    fail [format "macro %s has a channel of %.3f um, not %.3f" $name [expr {double($gap) / $dbu}] $channel_width]
  }
  set channel_box [expr {$side eq "west" ? [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]] : \
    [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]}]
  lappend keepouts [list "channel of $name" $channel_box]
}

# keep-outs
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box_list [$row getBBox]] [lindex $keepout 1]]} {
      fail "row [$row getName] reaches into the keep-out of [lindex $keepout 0]"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach keepout $keepouts {
    if {[overlaps [box_list [$inst getBBox]] [lindex $keepout 1]]} {
      if {[incr intruders] <= 5} {
        puts "  [$inst getName] lies in the keep-out of [lindex $keepout 0]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie in macro keep-outs"
}

# pins
set wrong_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port [$bterm getName] has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMin] != [$die yMin] ||
          [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
        if {[incr wrong_pins] <= 5} {
          puts "  port [$bterm getName] is on [[$box getTechLayer] getName] at ([$box xMin], [$box yMin])"
        }
      }
    }
  }
}
if {$wrong_pins} {
  fail "$wrong_pins port shapes are not on $pin_layer at the south edge"
}

# routing and supply layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {$max_routing_layer ne "M6" || [lsearch $layer_order $min_routing_layer] > 1} {
  fail "routing layers are $min_routing_layer to $max_routing_layer, not within M1 to M6"
}
set highest_layer [lsearch $layer_order $max_routing_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [$wire getTechLayer]
      } elseif {[$wire getTechVia] ne "NULL"} {
        set layer [[$wire getTechVia] getTopLayer]
      } else {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {[lsearch $layer_order [$layer getName]] > $highest_layer} {
        fail "supply net [$net getName] has wires on [$layer getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fail "no supply port $supply"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $max_routing_layer} {
        fail "supply port $supply has a pin on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# scan chains
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    set flop [[lindex $loads 0] getInst]
    if {[dict exists $chained [$flop getName]]} {
      fail "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  lappend lengths $length
  if {$last eq "" || $net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$last ne ""} {
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
  }
}
puts "scan chains: [join $lengths {, }] flops of $scan_total"
if {[dict size $chained] != $scan_total} {
  fail "[expr {$scan_total - [dict size $chained]}] scan flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths [join $lengths {, }] are not balanced"
}

if {[llength $failures]} {
  puts "check_targets: [llength $failures] failures in $::env(CHECK_DB)"
  exit 1
}
puts "check_targets: $::env(CHECK_DB) meets the floorplan and scan targets"
