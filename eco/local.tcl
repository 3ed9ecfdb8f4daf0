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
