# fill and taps are left out of every count
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# The clock nets and the buffers that drive them are dont_touch, so that no
# repair resizes, swaps or buffers the tree. A clock gate is left free, since
# a dont_touch enable pin stops repair_design on the enable's net (RSZ-3006).
proc freeze_clock_tree {block} {
  set nets 0
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    incr nets
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set gated 0
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ne "CLOCK"} {
          set gated 1
        }
      }
      if {!$gated} {
        dict set cells [$inst getName] 1
      }
    }
  }
  foreach name [dict keys $cells] {
    set_dont_touch [get_cells $name]
  }
  puts "eco: $nets clock nets and [dict size $cells] clock buffers frozen"
}

# The timer and the router print an instance's name with bare brackets,
# where the database escapes them (g_queue\[1\].u_queue/...). A name is
# looked up as printed, then with its brackets escaped.
proc find_db_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  }
  return $inst
}

# the instance and pin of a printed pin name, or NULL
proc find_db_iterm {block pin} {
  set split [string last / $pin]
  if {$split < 0} {
    return NULL
  }
  set inst [find_db_inst $block [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# the same cell in SLVT, which shares the footprint and pin layout
proc fast_twin {master_name} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return [[ord::get_db] findMaster $twin]
}

# The driver of each net over the transition limit is swapped for its SLVT
# twin, which drives harder and moves nothing, before any cell is sized or
# buffered. Macros and dont_touch cells keep their masters.
proc swap_slew_drivers {block report} {
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set drivers {}
  foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } else {
      set port [$block findBTerm [lindex $line 0]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
      set net [get_nets [[$port getNet] getName]]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set twin [fast_twin [[$inst getMaster] getName]]
    if {$twin eq "" || $twin eq "NULL"} continue
    if {![$inst swapMaster $twin]} {
      error "eco: $name refuses [$twin getName]"
    }
    incr swapped
  }
  puts "eco: [dict size $drivers] drivers of nets over the transition limit, $swapped swapped to SLVT"
  return $swapped
}

# A cell sized up beyond the free space beside it would have to move, and a
# moved cell counts against the allowance and breaks the frozen placement.
# Such a cell takes the SLVT twin of its old master, or the old master, and
# becomes dont_touch, so that the next repair buffers its net instead. Fill
# is removed by then, and new cells are legalized later.
proc restore_crowded_sizes {block before} {
  set db [ord::get_db]
  set spans {}
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $before [$inst getName]] && ![physical_only $master]} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old [[$db findMaster [lindex [dict get $before $name] 0]] getWidth]
    if {[[$inst getMaster] getWidth] <= $old} continue
    set box [$inst getBBox]
    set crowded [expr {[$box xMax] > [$core xMax]}]
    foreach span [dict get $spans [$box yMin]] {
      lassign $span x1 x2 other
      if {$other ne $name && $x1 < [$box xMax] && [$box xMin] < $x2} {
        set crowded 1
        break
      }
    }
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
        set crowded 1
        break
      }
    }
    if {!$crowded} continue
    set old_name [lindex [dict get $before $name] 0]
    set master [fast_twin $old_name]
    if {$master eq "" || $master eq "NULL"} {
      set master [$db findMaster $old_name]
    }
    if {![$inst swapMaster $master]} {
      error "eco: $name refuses [$master getName]"
    }
    set_dont_touch [get_cells $name]
    lappend restored $name
  }
  puts "eco: [llength $restored] cells sized up in a full row take a cell of their old width"
  return [llength $restored]
}

# dont_touch is kept in the database, and no later session should inherit it
proc clear_dont_touch {block} {
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}

# Cells that were there before are locked while the new ones are legalized,
# and placed again after.
proc place_new_cells {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every signal net loses its wires and is routed again from its guides; the
# clock nets keep theirs. The Rev A slice's ECO routed only the nets of new,
# resized or moved cells, and its router stalled at 169 markers beside the
# new cells that two more rounds on the nets at the markers did not clear
# (run slice_returns); the full routing of the same placement ends clean.
proc clear_signal_wires {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: $cleared signal nets to route again"
}

proc clear_net_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# An ECO's detailed routing can stop on a pin without access point
# (DRT-1231) beside a changed cell, on a net that was not changed. That net
# loses its wires and the routing starts again. A caught error holds only the
# message's number, so the pin is read from a copy of the router's output.
# Nets at markers left after the last iteration are routed again from their
# guides.
proc route_eco {block drc_report iterations} {
  set transcript [file rootname $drc_report].log
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeFileBegin $transcript
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} break
    set stream [open $transcript]
    set text [read $stream]
    close $stream
    if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set iterm [find_db_iterm $block $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no instance pin or net for $pin"
    }
    set net [$iterm getNet]
    puts "eco: DRT-1231 on $pin, net [$net getName] routed again"
    clear_net_wires $block [list [$net getName]]
  }
  for {set round 1} {$round <= 2 && [drt::detailed_route_num_drvs]} {incr round} {
    set stream [open $drc_report]
    set names [lsort -unique [regexp -all -inline -- {net:\S+} [read $stream]]]
    close $stream
    clear_net_wires $block [lmap name $names {string range $name 4 end}]
    puts "eco: round $round routes [llength $names] nets at markers again"
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  }
  set markers [drt::detailed_route_num_drvs]
  puts "eco: $markers DRC markers"
  return $markers
}

# transition and hold exposure at each corner
proc report_exposure {label file} {
  set stream [open $file a]
  foreach scene [sta::scenes] {
    puts $stream [format "%s %s setup_ps %.1f hold_ps %.1f" $label $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $stream "$label slew_violations [sta::max_slew_violation_count]"
  close $stream
}

proc read_instance_state {file} {
  set stream [open $file]
  set state [read $stream]
  close $stream
  return $state
}

# A swap on the routed database only changes masters. The global router
# drops the wires of a swapped cell's nets, so the swaps are listed here
# and flow/common/apply_swaps.tcl makes them in a session of its own.
proc write_swaps {block before file} {
  set count 0
  set stream [open $file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical_only [$inst getMaster]]} continue
    if {![dict exists $before $name]} {
      error "eco: new instance $name in a swap round"
    }
    set old [lindex [dict get $before $name] 0]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
      error "eco: $name changed from $old to $new, not a threshold voltage twin"
    }
    puts $stream [list $name $new]
    incr count
  }
  close $stream
  puts "eco: $count cells swapped to another threshold voltage"
}

# Added and moved cells are held to a share of the start's cells, fill and
# taps left out.
proc report_eco_counts {block before limit_percent file} {
  set after [instance_state $block]
  set added 0
  set moved 0
  set resized 0
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      incr resized
    }
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
      incr moved
    }
  }
  set removed [llength [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]]
  set start [dict size $before]
  set share [expr {100.0 * ($added + $moved) / $start}]
  set stream [open $file w]
  puts $stream "start_instances $start"
  puts $stream "added $added"
  puts $stream "moved $moved"
  puts $stream "resized $resized"
  puts $stream "removed $removed"
  puts $stream [format "added_moved_pct %.2f" $share]
  puts $stream "limit_pct $limit_percent"
  close $stream
  puts [format "eco: %d added, %d moved, %d resized, %d removed of %d instances; added and moved %.2f%% against %.1f%%" \
    $added $moved $resized $removed $start $share $limit_percent]
  return $share
}
