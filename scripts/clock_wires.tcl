set level $::env(CLOCK_WIRES_LEVEL)
set check_name clock_wires_$level
set start_path $::env(CLOCK_WIRES_START)
set final_path $::env(CLOCK_WIRES_FINAL)
if {[info exists ::env(CLOCK_WIRES_PORTS)]} {
  set clock_ports $::env(CLOCK_WIRES_PORTS)
} elseif {$level eq "top"} {
  set clock_ports {core_clk stg_clk}
} else {
  set clock_ports {core_clk}
}
set clock_gate_masters {ICGx*}
set listed_nets 12
set failures {}

proc finish {verdict figure} {
  global check_name failures
  puts "CHECK $check_name $verdict $figure"
  exit [expr {$verdict ne "PASS"}]
}

proc miss {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc open_block {path} {
  if {![file isfile $path]} {
    finish FAIL "no database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    finish FAIL "$path unreadable: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    finish FAIL "no block in $path"
  }
  return [$chip getBlock]
}

# The clock is followed from the ports through buffers, inverters and clock
# gates, and stops at the clock pins of registers and macros. A cell with a
# clock pin is a sink unless it is a clock gate, so a clock that reaches a
# register's data pin goes no further.
proc clock_nets {block ports} {
  global clock_gate_masters
  set queue {}
  foreach name $ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      finish FAIL "no clock port $name in [$block getName]"
    }
    lappend queue [$port getNet]
  }
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      set gate 0
      foreach pattern $clock_gate_masters {
        if {[string match $pattern [$master getName]]} {
          set gate 1
        }
      }
      if {!$gate} {
        set sequential 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "CLOCK"} {
            set sequential 1
          }
        }
        if {$sequential} continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# wires as the decoder reads them, in their order, with names for the ids
proc wire_items {net} {
  set items {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $op \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_VWIRE {
          lappend items [list path $op [[$decoder getLayer] getName] [$decoder getWireType]]
        } \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT {
          lappend items [list path $op [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]]
        } \
        $odb::dbWireDecoder_POINT {
          lappend items [list point {*}[$decoder getPoint]]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          lappend items [list point {*}[$decoder getPoint_ext]]
        } \
        $odb::dbWireDecoder_VIA {
          lappend items [list via [[$decoder getVia] getName]]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          lappend items [list via [[$decoder getTechVia] getName]]
        } \
        $odb::dbWireDecoder_RECT {
          lappend items [list rect [[$decoder getLayer] getName]]
        } \
        $odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          lappend items [list iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        } \
        $odb::dbWireDecoder_BTERM {
          lappend items [list bterm [[$decoder getBTerm] getName]]
        } \
        $odb::dbWireDecoder_RULE {
          set rule [$decoder getRule]
          lappend items [list rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]]
        } \
        default {
          lappend items [list op $op]
        }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend items [list special_via [$via getName] [$box xMin] [$box yMin]]
      } else {
        lappend items [list special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $items
}

# The decoder gives no patch coordinates to Tcl, so the encoded data are
# compared as well, entry by entry.
proc wire_data {net} {
  set data {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend data [list [$wire getOpcode $index] [$wire getData $index]]
    }
  }
  return $data
}

proc first_difference {old new} {
  set index 0
  while {$index < [llength $old] && [lindex $old $index] eq [lindex $new $index]} {
    incr index
  }
  return $index
}

proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
}

set start [open_block $start_path]
set final [open_block $final_path]

# every net that the clock reaches, and every net typed as a clock
set names [clock_nets $start $clock_ports]
set traced [dict size $names]
foreach net [$start getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set names [$net getName] 1
  }
}
if {[dict size $names] <= [llength $clock_ports]} {
  finish FAIL "only [dict size $names] clock nets in $start_path, no tree"
}

set differ {}
set items 0
set unrouted 0
foreach name [lsort [dict keys $names]] {
  set was [$start findNet $name]
  set now [$final findNet $name]
  if {$now eq "NULL"} {
    miss "$name is missing from $final_path"
    lappend differ "$name (missing)"
    continue
  }
  set reasons {}
  if {[rule_name $was] ne [rule_name $now]} {
    lappend reasons "rule [rule_name $was] to [rule_name $now]"
  }
  if {[$was isSpecial] != [$now isSpecial]} {
    lappend reasons "special [$was isSpecial] to [$now isSpecial]"
  }
  set old [wire_items $was]
  set new [wire_items $now]
  if {![llength $old]} {
    incr unrouted
  }
  incr items [llength $old]
  if {$old ne $new} {
    set index [first_difference $old $new]
    lappend reasons [format "wire from item %d of %d: {%s} to {%s} of %d" $index [llength $old] \
      [lindex $old $index] [lindex $new $index] [llength $new]]
  } else {
    set old [wire_data $was]
    set new [wire_data $now]
    if {$old ne $new} {
      lappend reasons [format "encoded wire from entry %d of %d" [first_difference $old $new] [llength $old]]
    }
  }
  if {[llength $reasons]} {
    miss "$name: [join $reasons {; }]"
    lappend differ $name
  }
}

if {[llength $differ]} {
  set shown [lrange $differ 0 [expr {$listed_nets - 1}]]
  if {[llength $differ] > $listed_nets} {
    lappend shown "and [expr {[llength $differ] - $listed_nets}] more"
  }
  finish FAIL "[llength $differ] of [dict size $names] clock nets differ between $start_path and $final_path: [join $shown {, }]"
}
if {$unrouted} {
  puts "note: $unrouted clock nets have no wire in $start_path"
}
finish PASS [format "%d clock nets (%d reached from %s), %d wire items, their rules and special flags the same in %s as in %s" \
  [dict size $names] $traced [join $clock_ports {, }] $items $final_path $start_path]
