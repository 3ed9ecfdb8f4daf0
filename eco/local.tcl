# The nets of new, resized or moved cells, against the state that
# instance_state (eco/common.tcl) wrote before the repair. A threshold
# voltage twin keeps the footprint and the pins, so a swap alone leaves the
# nets' wires.
proc changed_cell_nets {block before} {
  set names {}
  dict for {name state} [instance_state $block] {
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      set same_place [expr {[lrange $was 1 end] eq [lrange $state 1 end]}]
      set twin [expr {[regsub {_ASAP7_75t_(L|R|SL)$} [lindex $was 0] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $state 0] {}]}]
      if {$same_place && $twin} continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Output ports among the patterns whose transition is over the limit, read
# from the timer's own report of violators, as sign-off reads it.
proc slow_output_ports {block patterns limit report} {
  set wanted {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "output"} {
      dict set wanted [get_full_name $port] 1
    }
  }
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set names {}
  foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set slew [lindex $line 2]
    if {[dict exists $wanted $name] && $slew > $limit} {
      puts [format "eco: output %s at %.1f ps" $name $slew]
      lappend names $name
    }
  }
  return $names
}

# The clock nets of macro clock pins over the transition limit. Their cells,
# places and sinks stay; only their wires are drawn again.
proc slow_macro_clock_nets {block limit report} {
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set slow {}
  foreach line $lines {
    if {[string match *VIOLATED* $line]} {
      dict set slow [lindex $line 0] [lindex $line 2]
    }
  }
  set names {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $slow $pin] && [dict get $slow $pin] > $limit} {
        puts [format "eco: clock pin %s at %.1f ps, net %s drawn again" $pin [dict get $slow $pin] [$net getName]]
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# A net that loses only its wire keeps its guide through the incremental
# global routing, and the detailed router draws the same wire from it. The
# net is therefore made again under its own name, with the same pins and
# signal type, inside the incremental mode, which then draws its guide
# afresh within the layers of its kind.
proc renew_net {block name} {
  set net [$block findNet $name]
  set type [$net getSigType]
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]]} {
    error "eco: net $name has a port, and is not made again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
}
