# Clock nets of the top whose sinks are over the Rev B transition limit on
# the Rev A extraction (reports/reva.slew.rpt, written by the first session)
# are held with clock_clearance, as the slice's macro clock nets are
# (clear_slow_clock_nets, eco/frozen_clock.tcl): signal wires routed beside
# their long runs keep further off, and their own wires stay. At the top
# such a sink may be any cell's clock pin. On the routed Rev A top of run
# reset_edges_top (5_2_eco and 5_route.spef, a diagnostic session),
# clkbuf_split_47/A read 97.1 ps at SS: a leaf buffer 73 um from the buffer
# that drives it, on M4 (53 um), M5 (34 um) and M6 (49 um).
set clock_clearance_layers {M3 M4 M5 M6}

proc clear_slow_clock_sinks {block limit report tracks} {
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set slow {}
  foreach line $lines {
    if {[string match *VIOLATED* $line]} {
      dict set slow [lindex $line 0] [lindex $line 2]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $slow $pin] && [dict get $slow $pin] > $limit
          && ($worst eq "" || [dict get $slow $pin] > [dict get $slow $worst])} {
        set worst $pin
      }
    }
    if {$worst ne ""} {
      puts [format "eco: clock pin %s at %.1f ps, net %s held with %d tracks of clearance" \
        $worst [dict get $slow $worst] [$net getName] $tracks]
      dict set ::clock_clearance [$net getName] $tracks
    }
  }
}
