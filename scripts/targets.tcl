set level $::env(TARGETS_LEVEL)
set check_name targets_$level
set database $::env(TARGETS_DB)
set utilization_target [expr {[info exists ::env(TARGETS_UTILIZATION)] ? $::env(TARGETS_UTILIZATION) : 52.0}]
set utilization_tolerance [expr {[info exists ::env(TARGETS_UTILIZATION_TOLERANCE)] ? $::env(TARGETS_UTILIZATION_TOLERANCE) : 3.0}]
set channel_limit [expr {[info exists ::env(TARGETS_CHANNEL_MAX)] ? $::env(TARGETS_CHANNEL_MAX) : 12.0}]
set aspect_range [expr {[info exists ::env(TARGETS_ASPECT)] ? $::env(TARGETS_ASPECT) : {1.8 2.2}}]
set slvt_limit [expr {[info exists ::env(TARGETS_SLVT_MAX)] ? $::env(TARGETS_SLVT_MAX) : 28.0}]
set hold_limit [expr {[info exists ::env(TARGETS_HOLD_MAX)] ? $::env(TARGETS_HOLD_MAX) : 8.0}]
set hold_patterns [expr {[info exists ::env(TARGETS_HOLD_PATTERNS)] ? $::env(TARGETS_HOLD_PATTERNS) : {hold[0-9]* */hold[0-9]*}}]
set figures {}
set failures {}

proc finish {} {
  global check_name figures failures
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set figure [expr {[llength $figures] ? [join $figures {, }] : [lindex $failures 0]}]
  puts "CHECK $check_name $verdict $figure"
  exit [llength $failures]
}

proc miss {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

if {![file isfile $database]} {
  miss "no database $database"
  finish
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  miss "no block in $database"
  finish
}
set dbu [$block getDbUnitsPerMicron]

# cell counts and areas
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set placed_area 0.0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    if {[$master getName] eq "fidx_slice"} {
      lappend slices $inst
    }
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  foreach pattern $hold_patterns {
    if {[string match $pattern [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
      break
    }
  }
}
if {$cells == 0} {
  miss "no standard cells in $database"
  finish
}

# SLVT share of cells
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "slvt: %d of %d cells, %.1f%% (at most %.1f%%)" $slvt_cells $cells $slvt_share $slvt_limit]
lappend figures [format "slvt %.1f%%" $slvt_share]
if {$slvt_share > $slvt_limit} {
  miss [format "SLVT share %.1f%% is over %.1f%%" $slvt_share $slvt_limit]
}

# hold buffers by the name that repair_timing gives them
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f of %.1f um2, %.2f%% (under %.1f%%)" \
  $hold_cells $hold_area $cell_area $hold_share $hold_limit]
lappend figures [format "hold %.2f%%" $hold_share]
if {$hold_share >= $hold_limit} {
  miss [format "hold buffers take %.2f%% of cell area, not under %.1f%%" $hold_share $hold_limit]
}

# utilization of the slice, fill excluded
if {$level eq "slice"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $placed_area / $core_area}]
  set lowest [expr {$utilization_target - $utilization_tolerance}]
  set highest [expr {$utilization_target + $utilization_tolerance}]
  puts [format "utilization: %.1f of %.1f um2, %.1f%% (%.1f%% to %.1f%%)" \
    $placed_area $core_area $utilization $lowest $highest]
  lappend figures [format "utilization %.1f%%" $utilization]
  if {$utilization < $lowest || $utilization > $highest} {
    miss [format "utilization %.1f%% is outside %.1f%% to %.1f%%" $utilization $lowest $highest]
  }
}

# channels between the slices' outlines, to the nearest neighbour east and north
if {$level eq "top"} {
  if {[llength $slices] < 2} {
    miss "[llength $slices] slice instances in $database"
    finish
  }
  set widest 0.0
  foreach inst $slices {
    set box [$inst getBBox]
    set east ""
    set north ""
    foreach other $slices {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      set rows_overlap [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
      set columns_overlap [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
      if {$rows_overlap && $columns_overlap} {
        miss "[$inst getName] overlaps [$other getName]"
        continue
      }
      if {$rows_overlap && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {double([$other_box xMin] - [$box xMax]) / $dbu}]
        if {$east eq "" || $gap < [lindex $east 1]} {
          set east [list [$other getName] $gap]
        }
      }
      if {$columns_overlap && [$other_box yMin] >= [$box yMax]} {
        set gap [expr {double([$other_box yMin] - [$box yMax]) / $dbu}]
        if {$north eq "" || $gap < [lindex $north 1]} {
          set north [list [$other getName] $gap]
        }
      }
    }
    foreach neighbour [list $east $north] {
      if {$neighbour eq ""} continue
      lassign $neighbour other gap
      puts [format "channel %s to %s: %.3f um" [$inst getName] $other $gap]
      set widest [expr {max($widest, $gap)}]
      if {$gap > $channel_limit} {
        miss [format "channel from %s to %s is %.3f um, over %.1f um" [$inst getName] $other $gap $channel_limit]
      }
    }
  }
  lappend figures [format "widest channel %.3f um" $widest]

  # die about twice as wide as deep
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $aspect_range aspect_low aspect_high
  puts [format "aspect: %.3f x %.3f um, %.2f (%.1f to %.1f)" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect $aspect_low $aspect_high]
  lappend figures [format "aspect %.2f" $aspect]
  if {$aspect < $aspect_low || $aspect > $aspect_high} {
    miss [format "die aspect %.2f is outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
  }
}

finish
