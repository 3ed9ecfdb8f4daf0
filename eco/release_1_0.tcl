# Release 1.0's Rev B ECO procedures that the current ECO no longer uses.
# No stage sources this file, and neither the build nor CI reads it. They ran
# in the Rev B stages at commit 17f29d9, called from eco/fidx.tcl,
# eco/fidx_slice.tcl, eco/fidx_local.tcl and eco/fidx_slice_local.tcl of that
# commit, with that commit's eco.mk; check that commit out to run them. They
# take the clock tree's non-default rule off every clock net and draw the
# wires of slow macro clock nets again, which changes the clock tree that the
# statement of work (Revision B) freezes; the current ECO holds every clock
# net's wires and rule instead (eco/frozen_clock.tcl, Rev B chapter, Clock
# wires).

# The tree's non-default rules (CTS_NDR_*, default widths at twice the
# spacing) come off every net before an ECO's routing; the wires stay as
# routed. With them, the Rev A slice's ECO router found 452 markers on routed
# clock nets at their own root buffers and clock gates, which the full
# routing had left clean. The SRAM clock pins' rule (twice the width) stays.
proc clear_tree_ndrs {block} {
  set cleared 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: $cleared clock nets without the tree's non-default rule"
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
