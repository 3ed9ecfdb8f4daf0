# The vertical M7 runs of a net longer than min_length (in database units),
# as {x y_low y_high}.
proc m7_runs {net min_length} {
  set runs {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $runs
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      set last {}
      continue
    }
    lassign [$decoder getPoint] x y
    set layer [[$decoder getLayer] getName]
    if {$layer eq "M7" && [llength $last] && [lindex $last 0] == $x && [lindex $last 2] eq "M7"
        && abs($y - [lindex $last 1]) > $min_length} {
      lappend runs [list $x [expr {min($y, [lindex $last 1])}] [expr {max($y, [lindex $last 1])}]]
    }
    set last [list $x $y $layer]
  }
  return $runs
}

# Crossings without a rule whose M7 run lies one track or less beside a run
# of one of the named nets, over at least min_overlap.
proc m7_plain_neighbours {block names candidates pitch min_overlap} {
  set runs {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne "NULL"} continue
    foreach run [m7_runs $net $min_overlap] {
      lappend runs [list $name {*}$run]
    }
  }
  set neighbours {}
  foreach name $names {
    foreach run [m7_runs [$block findNet $name] $min_overlap] {
      lassign $run x y1 y2
      foreach other $runs {
        lassign $other other_name other_x other_y1 other_y2
        if {$other_name eq $name || abs($other_x - $x) > $pitch} continue
        if {min($y2, $other_y2) - max($y1, $other_y1) < $min_overlap} continue
        dict set neighbours $other_name 1
      }
    }
  }
  return [dict keys $neighbours]
}
