# Procs of the top's local Rev B stages (eco/fidx_local.tcl, eco/fidx_hold.tcl).

# The nets whose pins lie both below and above the south slice row: the
# crossings over the south slices, which run about 110 um on M7 between
# their BUFx24 SLVT drivers (flow/fidx/global_route.tcl) and their sinks.
# eco/fidx.tcl finds the same nets with the same test, written out in its
# body.
proc crossing_nets {block} {
  set south_bottom {}
  set south_top {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$south_bottom eq "" || [$box yMin] < $south_bottom} {
      set south_bottom [$box yMin]
      set south_top [$box yMax]
    }
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend ys $y
    }
    if {[llength $ys] < 2} continue
    if {[tcl::mathfunc::min {*}$ys] > $south_bottom || [tcl::mathfunc::max {*}$ys] < $south_top} continue
    lappend names [$net getName]
  }
  return $names
}

# The pins of a report of violators (report_check_types -max_slew
# -violators) and their transitions.
proc read_slew_violators {report} {
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set slews {}
  foreach line $lines {
    if {[string match *VIOLATED* $line]} {
      dict set slews [lindex $line 0] [lindex $line 2]
    }
  }
  return $slews
}

# Nets with a sink pin whose transition is over the limit: the clock nets
# among them, or the signal nets among the names given.
proc slow_sink_nets {block slews limit {among {}}} {
  set names {}
  dict for {pin slew} $slews {
    if {$slew <= $limit} continue
    set iterm [find_db_iterm $block $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength $among]} {
      if {[lsearch -exact $among [$net getName]] < 0} continue
    } elseif {[$net getSigType] ne "CLOCK"} {
      continue
    }
    dict set names [$net getName] 1
  }
  return [dict keys $names]
}

# the rule of three times M7's minimum spacing, made as eco/fidx.tcl makes it
proc crossing_rule {block spacing} {
  set rule [$block findNonDefaultRule crossing_m7]
  if {$rule ne "NULL"} {
    return $rule
  }
  set dbu [$block getDbUnitsPerMicron]
  set rule [odb::dbTechNonDefaultRule_create $block crossing_m7]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    if {[$layer getName] eq "M7"} {
      $layer_rule setSpacing [expr {round($spacing * $dbu)}]
    } else {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  return $rule
}
