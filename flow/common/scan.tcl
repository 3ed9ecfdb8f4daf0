proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# odb's swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with the scan master
proc swap_scan_flops {block enable_port} {
  set db [ord::get_db]
  set enable [port_net $block $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]+)} $old_master {SDFH\1} new_name]} continue
    set master [$db findMaster $new_name]
    if {$master eq "NULL"} {
      error "scan: no scan twin $new_name for $old_master"
    }
    set name [$inst getName]
    set data [iterm_net $inst D]
    set clock [iterm_net $inst CLK]
    set output [iterm_net $inst QN]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} [list D $data CLK $clock QN $output SE $enable] {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    incr count
  }
  return $count
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains take equal shares of the flops from west to east, and each share is
# walked in an even number of columns, up and down, so that the chain starts
# and ends at its south side near the pins
proc order_scan_chains {block count column_width avoid_last} {
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach flop [scan_flops $block] {
    lappend placed [list {*}[inst_center $flop] $flop]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set share [lrange $placed $first $last]
    set west [lindex $share 0 0]
    set east [lindex $share end 0]
    set columns [expr {max(2, 2 * int(round(($east - $west) / ($column_width * $dbu) / 2.0)))}]
    set step [expr {max(1.0, double($east - $west + 1) / $columns)}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
      set members {}
      foreach entry $share {
        set index [expr {min($columns - 1, int(([lindex $entry 0] - $west) / $step))}]
        if {$index == $column} {
          lappend members $entry
        }
      }
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $direction -index 1 $members] {
        lappend ordered [lindex $entry 2]
      }
    }
    set position [expr {[llength $ordered] - 1}]
    while {$position > 0} {
      set matched 0
      foreach pattern $avoid_last {
        if {[string match $pattern [[lindex $ordered $position] getName]]} {
          set matched 1
        }
      }
      if {!$matched} break
      incr position -1
    }
    if {$position < [llength $ordered] - 1} {
      set keeper [lindex $ordered $position]
      set ordered [lreplace $ordered $position $position]
      lappend ordered $keeper
    }
    lappend chains $ordered
  }
  return $chains
}

proc stitch_scan_chains {block chains in_prefix out_prefix} {
  set chain 0
  foreach flops $chains {
    set previous [port_net $block "$in_prefix\[$chain\]"]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $previous
      }
    }
    set out_port [$block findBTerm "$out_prefix\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      remove_idle_tie $tie_net
    }
    $out_port connect $previous
    incr chain
  }
}

# the RTL ties scan outputs low, and the tie cell goes once nothing else reads it
proc remove_idle_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

proc write_scan_chains {chains file_name} {
  set out [open $file_name w]
  set chain 0
  foreach flops $chains {
    puts $out "chain $chain [llength $flops]"
    foreach flop $flops {
      puts $out "  [$flop getName]"
    }
    incr chain
  }
  close $out
}
