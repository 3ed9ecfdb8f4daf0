proc twin_family {master_name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}

# A cell swapped inside the incremental global routing loses the wires of
# all its nets when that routing ends, a register its clock net's too (a
# trial on a routed block), so the clock wires are copied before any change
# and the routing gets the copies back.
proc keep_clock_wires {block} {
  set wires {}
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set copy {}
    if {[$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
    }
    dict set wires [$net getName] $copy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set cells [$inst getName] \
        [list [twin_family [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  puts "eco: wires of [dict size $wires] clock nets and places of [dict size $cells] clock cells kept"
  return [dict create wires $wires cells $cells]
}

# A cell on a clock net keeps its footprint, so that its clock pin stays
# under the frozen wire. A new size takes the SLVT twin of the old master, or
# the old master, and the cell becomes dont_touch, so that the next repair
# buffers its net instead.
proc restore_clock_cells {block kept before} {
  set restored 0
  foreach name [dict keys [dict get $kept cells]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $before $name]} continue
    set old_name [lindex [dict get $before $name] 0]
    if {[twin_family [[$inst getMaster] getName]] eq [twin_family $old_name]} continue
    set master [fast_twin $old_name]
    if {$master eq "" || $master eq "NULL"} {
      set master [[ord::get_db] findMaster $old_name]
    }
    if {![$inst swapMaster $master]} {
      error "eco: $name refuses [$master getName]"
    }
    set_dont_touch [get_cells $name]
    incr restored
  }
  puts "eco: $restored cells on clock nets sized by the repair take a cell of their old footprint"
  return $restored
}

# The shapes of a wire: segments and vias from the path iterator, and the
# router's patches, whose corners reach Tcl only through the encoded data
# (opcode 14).
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set corners {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend corners [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patch 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $corners $patch] x1 y1 x2 y2
      lappend shapes [list box [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      incr patch
    }
  }
  if {$patch != [llength $corners]} {
    error "eco: [llength $corners] patches encoded and $patch decoded"
  }
  return $shapes
}

proc special_box {swire layer x1 y1 x2 y2} {
  set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE $direction
}

# Corner-to-corner spacing of each routing layer in um, from the
# LEF58_CORNERSPACING rules of the kit's technology LEF.
set clock_corner_spacing {M2 0.020 M3 0.020 M4 0.040 M5 0.040 M6 0.040 M7 0.040}

# The detailed router keeps only the layer's spacing from special shapes, and
# no corner-to-corner spacing (138 such markers against held clock wires in
# run reset_edges_revb_slice). After the routing, clock_corner_spacings
# finds each signal shape that stands diagonally off a held shape's corner
# closer than the layer's corner spacing, and that held shape gets a cap at
# each open end: the shape's width, widened on each side by the corner
# spacing less the layer's spacing, and reaching the corner spacing beyond
# the end. A signal shape diagonally off that corner is then either
# overlapped by the cap along the shape, and so kept a corner spacing off
# sideways, or lies a corner spacing beyond the end. A shape about as long
# as it is wide gets caps on all four sides. An end is open unless another
# shape of the net on the layer covers the whole reach beyond it at the
# shape's width. A cap also refuses a signal wire beside the held shape
# that runs on past its end, which breaks no rule, so caps go only where a
# spacing was found: with caps on every open end from the start (53,247 on
# the Rev B slice), the router stalled at 45 markers and its stubborn-tile
# iteration grew past 35 GB.
proc covered {rects layer x1 y1 x2 y2} {
  foreach rect $rects {
    lassign $rect other a1 b1 a2 b2
    if {$other eq $layer && $a1 <= $x1 && $b1 <= $y1 && $a2 >= $x2 && $b2 >= $y2} {
      return 1
    }
  }
  return 0
}

proc corner_caps {swire rects indices} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set caps 0
  foreach index $indices {
    lassign [lindex $rects $index] layer x1 y1 x2 y2
    set name [$layer getName]
    if {![dict exists $::clock_corner_spacing $name]} continue
    set reach [expr {round([dict get $::clock_corner_spacing $name] * $dbu)}]
    set side [expr {max(0, $reach - [$layer getSpacing])}]
    set ends {}
    if {$y2 - $y1 >= $x2 - $x1} {
      lappend ends [list $x1 $y2 $x2 [expr {$y2 + $reach}] $side 0]
      lappend ends [list $x1 [expr {$y1 - $reach}] $x2 $y1 $side 0]
    }
    if {$x2 - $x1 >= $y2 - $y1} {
      lappend ends [list $x2 $y1 [expr {$x2 + $reach}] $y2 0 $side]
      lappend ends [list [expr {$x1 - $reach}] $y1 $x1 $y2 0 $side]
    }
    foreach end $ends {
      lassign $end a1 b1 a2 b2 wide_x wide_y
      if {[covered $rects $layer $a1 $b1 $a2 $b2]} continue
      special_box $swire $layer [expr {$a1 - $wide_x}] [expr {$b1 - $wide_y}] \
        [expr {$a2 + $wide_x}] [expr {$b2 + $wide_y}]
      incr caps
    }
  }
  return $caps
}

# The metal boxes of a wire on the layers with a corner spacing.
proc metal_boxes {wire} {
  set boxes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer eq "NULL" || ![dict exists $::clock_corner_spacing [$layer getName]]} continue
        lappend boxes [list $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      }
    } elseif {[dict exists $::clock_corner_spacing [[lindex $shape 1] getName]]} {
      lappend boxes [lrange $shape 1 end]
    }
  }
  return $boxes
}

# A rect's corner at x y, facing dx dy (each 1 or -1), is convex in the union
# of rects on the layer when none of the three points one unit off the corner
# outside the rect lies inside another rect.
proc convex_corner {rects layer x y dx dy} {
  foreach {ox oy} [list $dx [expr {-$dy}] [expr {-$dx}] $dy $dx $dy] {
    set px [expr {$x + $ox}]
    set py [expr {$y + $oy}]
    foreach rect $rects {
      lassign $rect other x1 y1 x2 y2
      if {$other eq $layer && $px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
        return 0
      }
    }
  }
  return 1
}

# Signal shapes diagonally off a held shape, both gaps above 0 and their
# diagonal under the layer's corner spacing, where both facing corners are
# convex in their own net's shapes on the layer (the rule is one of convex
# corners). The held shapes' corners are binned on a 1 um grid. Returns a
# dict from each signal net's name to a list of {clock net, index of the
# held shape, the signal box}. On the routed Rev A slice of run rebuild_slice, where the
# router checked every corner spacing itself, the search without the
# convexity test found 1,864 such pairs of shapes and with it 1.
proc clock_corner_spacings {block held} {
  set dbu [$block getDbUnitsPerMicron]
  set bin $dbu
  set zones {}
  dict for {name entry} $held {
    set index 0
    foreach rect [lindex $entry 2] {
      lassign $rect layer x1 y1 x2 y2
      if {[dict exists $::clock_corner_spacing [$layer getName]]} {
        set reach [expr {round([dict get $::clock_corner_spacing [$layer getName]] * $dbu)}]
        for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
          for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
            dict lappend zones [list $layer $bx $by] [list $name $index $reach $x1 $y1 $x2 $y2]
          }
        }
      }
      incr index
    }
  }
  set found {}
  set pairs 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    set signal [$net getName]
    set boxes [metal_boxes [$net getWire]]
    foreach box $boxes {
      lassign $box layer s1 t1 s2 t2
      set seen {}
      for {set bx [expr {$s1 / $bin}]} {$bx <= $s2 / $bin} {incr bx} {
        for {set by [expr {$t1 / $bin}]} {$by <= $t2 / $bin} {incr by} {
          if {![dict exists $zones [list $layer $bx $by]]} continue
          foreach zone [dict get $zones [list $layer $bx $by]] {
            lassign $zone name index reach x1 y1 x2 y2
            set gap_x [expr {max($s1 - $x2, $x1 - $s2)}]
            set gap_y [expr {max($t1 - $y2, $y1 - $t2)}]
            if {$gap_x <= 0 || $gap_y <= 0 || $gap_x * $gap_x + $gap_y * $gap_y >= $reach * $reach} continue
            if {[dict exists $seen "$name $index"]} continue
            set dx [expr {$s1 >= $x2 ? 1 : -1}]
            set dy [expr {$t1 >= $y2 ? 1 : -1}]
            if {![convex_corner [lindex [dict get $held $name] 2] $layer \
                   [expr {$dx > 0 ? $x2 : $x1}] [expr {$dy > 0 ? $y2 : $y1}] $dx $dy]
                || ![convex_corner $boxes $layer \
                   [expr {$dx > 0 ? $s1 : $s2}] [expr {$dy > 0 ? $t1 : $t2}] [expr {-$dx}] [expr {-$dy}]]} continue
            dict set seen "$name $index" 1
            dict lappend found $signal [list $name $index $box]
            incr pairs
          }
        }
      }
    }
  }
  puts "eco: $pairs corner spacings under the rule between [dict size $found] signal nets and held clock shapes"
  return $found
}

# Patches on the signal side
# A signal shape that stands diagonally off a held corner, at least the
# layer's spacing to its side across the layer's direction, is drawn on along
# its track past the held shape's end by overlap, or to the held shape's far
# end if that is nearer. The two then run side by side at that spacing, which
# the layer's spacing allows, and no convex corner of either faces the other
# diagonally. The patch is a rectangle of the signal net's own wire, a
# track's width on the side of the signal shape nearest the held one.
# Returns the patch's box, or an empty list where the signal shape stands
# closer than the layer's spacing across the direction.
proc corner_patch {layer signal held overlap} {
  lassign $signal s1 t1 s2 t2
  lassign $held x1 y1 x2 y2
  set spacing [$layer getSpacing]
  set width [$layer getWidth]
  if {[$layer getDirection] eq "VERTICAL"} {
    if {max($s1 - $x2, $x1 - $s2) < $spacing} {
      return {}
    }
    set overlap [expr {min($overlap, $y2 - $y1)}]
    if {$s1 >= $x2} {
      set a1 $s1
      set a2 [expr {min($s2, $s1 + $width)}]
    } else {
      set a1 [expr {max($s1, $s2 - $width)}]
      set a2 $s2
    }
    if {$t1 >= $y2} {
      return [list $a1 [expr {$y2 - $overlap}] $a2 $t1]
    }
    return [list $a1 $t2 $a2 [expr {$y1 + $overlap}]]
  }
  if {max($t1 - $y2, $y1 - $t2) < $spacing} {
    return {}
  }
  set overlap [expr {min($overlap, $x2 - $x1)}]
  if {$t1 >= $y2} {
    set b1 $t1
    set b2 [expr {min($t2, $t1 + $width)}]
  } else {
    set b1 [expr {max($t1, $t2 - $width)}]
    set b2 $t2
  }
  if {$s1 >= $x2} {
    return [list [expr {$x2 - $overlap}] $b1 $s1 $b2]
  }
  return [list $s2 $b1 [expr {$x1 + $overlap}] $b2]
}

# The overlaps tried, in turn, for a pair whose patch left a marker of its
# signal net: the corner spacing, then the corner spacing less the layer's
# spacing (2 nm on M2 and M3). On a small routed block the router's checker
# passed an M2 patch with an overlap of 1, 5, 10, 20 and 28 nm, and failed it
# 2 nm short of the held shape;
# the longer overlap comes first, since the deck excuses a side-by-side run at
# the layer's spacing only beside an edge of 36 nm or more.
proc corner_overlaps {layer reach} {
  return [lsort -unique -integer -decreasing [list $reach [expr {max(1, $reach - [$layer getSpacing])}]]]
}

# The router's own checker in windows, run by eco/window_drc.tcl in a session
# of its own on the database as it stands (written to path). windows is a
# dict from a name to a box in database units. Returns a dict from each name
# to its markers, each a list of {type, sources}.
proc window_markers {block windows path} {
  set folder [file rootname $path].windows
  file delete -force $folder
  set stream [open $folder.list w]
  dict for {name box} $windows {
    puts $stream "$name $box"
  }
  close $stream
  write_db $path
  set ::env(WINDOW_DB) $path
  set ::env(WINDOW_LIST) $folder.list
  set ::env(WINDOW_DIR) $folder
  exec openroad -exit -no_init -threads 1 eco/window_drc.tcl > $folder.log 2>@1
  set result {}
  dict for {name box} $windows {
    set file [file join $folder $name.rpt]
    if {![file exists $file]} {
      error "eco: no report of the router's checker for window $name ($file)"
    }
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set markers {}
    foreach line $lines {
      if {[regexp {^violation type:\s*(.*\S)$} $line -> type]} {
        lappend markers [list $type {}]
      } elseif {[regexp {^\s+srcs:\s*(.*\S)$} $line -> sources]} {
        if {![llength $markers]} {
          error "eco: sources before a violation type in $file: $line"
        }
        # net names keep the database's backslashes, so the sources are
        # split on blanks, not read as a Tcl list
        lset markers end 1 [regexp -all -inline {\S+} $sources]
      } elseif {![regexp {^\s+bbox = } $line] && [string trim $line] ne ""} {
        error "eco: unparsed line in the router's checker report $file: $line"
      }
    }
    dict set result $name $markers
  }
  return $result
}

proc add_wire_patch {net layer box} {
  lassign $box x1 y1 x2 y2
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
  $encoder end
}

# The markers of a window that involve a net.
proc net_markers {markers net_name} {
  return [lmap marker $markers {
    if {"net:$net_name" ni [lindex $marker 1]} continue
    set marker
  }]
}

# Each corner spacing that the search found, on the released wires. The
# router's checker reads a window around each pair (the pair's boxes,
# clock_patch_window um wider) before any patch. Every pair with a marker of
# its signal net there gets its patch with the first overlap of
# corner_overlaps, and the checker reads those windows again. A signal net
# with a marker of its own in any of them loses all its patches (its wire as
# it was before) and gets back those that are clean; the pairs whose windows
# kept a marker try the next overlap in the same way. The checker then reads
# every window once more. A pair gets no patch where the signal shape stands
# closer than the layer's spacing across the layer's direction, or where the
# checker finds no marker of the signal net before. Each pair is listed in
# report. Returns the signal nets with a marker of their own in a window at
# the end.
set clock_patch_window 0.3
proc patch_corner_spacings {block held found report} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::clock_patch_window * $dbu)}]
  set pairs {}
  set number 0
  dict for {signal list} $found {
    foreach pair $list {
      lassign $pair name index box
      lassign [lindex [dict get $held $name] 2 $index] layer x1 y1 x2 y2
      lassign $box layer s1 t1 s2 t2
      set reach [expr {round([dict get $::clock_corner_spacing [$layer getName]] * $dbu)}]
      set patches {}
      foreach overlap [corner_overlaps $layer $reach] {
        set patch [corner_patch $layer [list $s1 $t1 $s2 $t2] [list $x1 $y1 $x2 $y2] $overlap]
        if {$patch ne {} && $patch ni $patches} {
          lappend patches $patch
        }
      }
      set window [list [expr {min($x1, $s1) - $margin}] [expr {min($y1, $t1) - $margin}] \
        [expr {max($x2, $s2) + $margin}] [expr {max($y2, $t2) + $margin}]]
      dict set pairs [incr number] [list $signal $name $layer $x1 $y1 $x2 $y2 $s1 $t1 $s2 $t2 \
        $patches $window]
    }
  }
  set windows [dict map {key pair} $pairs {lindex $pair end}]
  set scratch [file rootname $report]
  set before [window_markers $block $windows $scratch.before.odb]

  set todo {}
  dict for {key pair} $pairs {
    set signal [lindex $pair 0]
    if {[llength [lindex $pair 11]] && [llength [net_markers [dict get $before $key] $signal]]} {
      lappend todo $key
    }
  }
  set originals {}
  set accepted {}
  set tried {}
  for {set attempt 0} {[llength $todo]} {incr attempt} {
    set windows_now {}
    set made {}
    foreach key $todo {
      lassign [dict get $pairs $key] signal name layer
      set patch [lindex [dict get $pairs $key] 11 $attempt]
      if {$patch eq ""} continue
      set net [$block findNet $signal]
      if {![dict exists $originals $signal]} {
        set original [odb::dbWire_create $block]
        $original append [$net getWire]
        dict set originals $signal $original
      }
      add_wire_patch $net $layer $patch
      dict set made $key $patch
      dict set windows_now $key [dict get $windows $key]
    }
    if {![dict size $made]} break
    set after [window_markers $block $windows_now $scratch.after$attempt.odb]
    set failed {}
    set todo {}
    dict for {key patch} $made {
      set signal [lindex [dict get $pairs $key] 0]
      set count [llength [net_markers [dict get $after $key] $signal]]
      dict lappend tried $key "patch ($patch) after $count"
      if {$count} {
        dict set failed $signal 1
        lappend todo $key
      } else {
        dict set accepted $key $patch
      }
    }
    foreach signal [dict keys $failed] {
      set net [$block findNet $signal]
      odb::dbWire_destroy [$net getWire]
      set wire [odb::dbWire_create $block]
      $wire append [dict get $originals $signal]
      $wire attach $net
      dict for {key patch} $accepted {
        lassign [dict get $pairs $key] other name layer
        if {$other eq $signal} {
          add_wire_patch $net $layer $patch
        }
      }
    }
  }
  dict for {signal original} $originals {
    odb::dbWire_destroy $original
  }
  set final [window_markers $block $windows $scratch.final.odb]
  foreach path [glob -nocomplain $scratch.*.odb] {
    file delete $path
  }

  set stream [open $report w]
  set left 0
  set left_nets {}
  set patched 0
  dict for {key pair} $pairs {
    lassign $pair signal name layer x1 y1 x2 y2 s1 t1 s2 t2 patches
    set line [format "%s %s %s held (%d %d %d %d) signal (%d %d %d %d) markers of the signal net before %d" \
      [$layer getName] $signal $name $x1 $y1 $x2 $y2 $s1 $t1 $s2 $t2 \
      [llength [net_markers [dict get $before $key] $signal]]]
    if {![llength $patches]} {
      append line ", closer than the layer's spacing across its direction, no patch"
    } elseif {![dict exists $tried $key]} {
      append line ", no patch"
    } else {
      append line ", [join [dict get $tried $key] {, }]"
      append line [expr {[dict exists $accepted $key] ? ", kept" : ", taken off"}]
    }
    set end [net_markers [dict get $final $key] $signal]
    append line ", at the end [llength $end]"
    if {[llength $end]} {
      append line " ([lsort -unique [lmap marker $end {lindex $marker 0}]])"
      incr left
      lappend left_nets $signal
    } elseif {[dict exists $accepted $key]} {
      incr patched
    }
    puts $stream $line
  }
  close $stream
  puts "eco: [dict size $pairs] corner spacings, $patched windows clean with a patch, $left windows with a marker of their signal net left, listed in $report"
  return [lsort -unique $left_nets]
}

# Long runs of the nets in clock_clearance (net name to tracks) are held
# wider on their long sides, so that signal wires routed beside them keep
# further off. Their own wires stay as they are.
set clock_clearance {}
set clock_clearance_layers {M3}
set clock_clearance_length 2000

# Macro clock pins over the limit on the Rev A extraction, from the timer's
# report of violators. Their nets get clock_clearance.
proc clear_slow_clock_nets {block limit report tracks} {
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set slow {}
  foreach line $lines {
    if {[string match *VIOLATED* $line]} {
      dict set slow [lindex $line 0] [lindex $line 2]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $slow $pin] && [dict get $slow $pin] > $limit} {
        puts [format "eco: clock pin %s at %.1f ps, net %s held with %d tracks of clearance" \
          $pin [dict get $slow $pin] [$net getName] $tracks]
        dict set ::clock_clearance [$net getName] $tracks
      }
    }
  }
}

# The detailed router also rips up and moves clock wires beside the nets
# that it routes, whatever their wire type or dont_touch. Each clock net is
# therefore held as a special net, whose shapes the router only avoids, drawn
# from its kept wire with each via's metal, and its guides are set aside.
# Its pins are disconnected meanwhile, since the router crashed writing
# access points for the pins of special nets (signal 11 in setAccessPoint).
# The router keeps only the layer's spacing from special shapes, so the
# wires of a net with a non-default rule are drawn wider by the rule's extra
# spacing.
proc hold_clock_wires {block kept} {
  dict for {name state} [dict get $kept cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: clock cell $name was removed"
    }
    set now [list [twin_family [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $state} {
      error "eco: clock cell $name went from $state to $now, off its frozen wires"
    }
  }

  set held {}
  set boxes 0
  dict for {name copy} [dict get $kept wires] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: clock net $name was removed"
    }
    set wire [$net getWire]
    if {$wire eq $copy} {
      $copy detach
    } elseif {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    set entry [list $guides $iterms]

    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [expr {$copy eq "" ? {} : [wire_shapes $copy]}]
    set rects {}
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          set box [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          special_box $swire $layer {*}$box
          lappend rects [list $layer {*}$box]
          incr boxes
        }
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        set extra 0
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set extra [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
        }
        set wide_x 0
        set wide_y 0
        if {[dict exists $::clock_clearance $name] && [$layer getName] in $::clock_clearance_layers
            && max($x2 - $x1, $y2 - $y1) >= $::clock_clearance_length} {
          set wide [expr {[dict get $::clock_clearance $name] * [$layer getPitch]}]
          if {$y2 - $y1 > $x2 - $x1} {
            set wide_x $wide
          } else {
            set wide_y $wide
          }
        }
        special_box $swire $layer [expr {$x1 - $extra - $wide_x}] [expr {$y1 - $extra - $wide_y}] \
          [expr {$x2 + $extra + $wide_x}] [expr {$y2 + $extra + $wide_y}]
        lappend rects [list $layer $x1 $y1 $x2 $y2]
      }
      incr boxes
    }
    $net setSpecial
    dict set held $name [list {*}$entry $rects $swire]
  }
  puts "eco: [dict size $held] clock nets held as special nets, $boxes shapes"
  return $held
}

proc release_clock_wires {block kept held} {
  dict for {name state} $held {
    lassign $state guides iterms
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    set copy [dict get $kept wires $name]
    if {$copy ne ""} {
      $copy attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested connected jumper
      set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $made setIsConnectedToTerm $connected
      $made setIsJumper $jumper
    }
  }
}

# The router checks no corner spacing against special shapes: in a trial on
# a routed block, a new via stood 13.6 nm corner to corner from a held clock
# via on M2, whose rule asks for 20 nm, and routing its net again under an
# obstruction left it there, at a pin's access via. After the routing, the
# signal nets that stand too close to a held corner are therefore routed
# again with caps on the held shapes concerned (corner_caps), for rounds
# rounds (clock_corner_rounds unless given). In run rebuild_revb_slice the
# first round took the count from 126 to 71 and the next three left the same
# 71. Once the clock wires are back, each spacing left gets a patch on its
# signal net, checked by the router's checker (patch_corner_spacings). The
# signal nets that keep a marker are routed again beside caps, with the
# clock wires held once more, and patched again, for patch_rounds patch
# passes in all (clock_patch_rounds unless given); what is left then is
# reported and left to the sign-off's routing check. With patch_rounds 0
# the spacings are only counted. The router's own check of the whole routed
# slice grew past 20 GB beside the routing session and was killed for lack
# of memory, so the checker reads windows.
set clock_corner_rounds 1
set clock_patch_rounds 2

proc cap_and_route {block held found names drc_report iterations} {
  set capped {}
  dict for {signal pairs} $found {
    if {$signal ni $names} continue
    foreach pair $pairs {
      lassign $pair name index
      dict set capped $name $index 1
    }
  }
  set caps 0
  dict for {name indices} $capped {
    lassign [dict get $held $name] guides iterms rects swire
    incr caps [corner_caps $swire $rects [dict keys $indices]]
  }
  puts "eco: $caps caps on [dict size $capped] clock nets, [llength $names] signal nets routed again"
  clear_net_wires $block $names
  return [route_eco $block $drc_report $iterations]
}

proc route_beside_clock_wires {block kept drc_report iterations {rounds ""} {patch_rounds ""}} {
  if {$rounds eq ""} {
    set rounds $::clock_corner_rounds
  }
  if {$patch_rounds eq ""} {
    set patch_rounds $::clock_patch_rounds
  }
  set held [hold_clock_wires $block $kept]
  set markers [route_eco $block $drc_report $iterations]
  for {set round 1} {$round <= $rounds} {incr round} {
    set found [clock_corner_spacings $block $held]
    if {[dict size $found] == 0} break
    puts "eco: corner round $round"
    set markers [cap_and_route $block $held $found [dict keys $found] $drc_report $iterations]
  }
  release_clock_wires $block $kept $held
  if {$patch_rounds == 0} {
    set found [clock_corner_spacings $block $held]
    if {[dict size $found]} {
      puts "eco: [dict size $found] signal nets left with corner spacings to held clock wires, not patched here"
    }
    return $markers
  }
  for {set pass 1} {1} {incr pass} {
    set found [clock_corner_spacings $block $held]
    if {[dict size $found] == 0} break
    set left [patch_corner_spacings $block $held $found [file rootname $drc_report].corners$pass]
    if {![llength $left]} break
    if {$pass >= $patch_rounds} {
      puts "eco: [llength $left] signal nets left with corner spacings to held clock wires after $pass patch passes"
      break
    }
    puts "eco: patch pass $pass left [llength $left] signal nets, routed again beside caps"
    set held [hold_clock_wires $block $kept]
    set markers [cap_and_route $block $held $found $left $drc_report $iterations]
    release_clock_wires $block $kept $held
  }
  return $markers
}

proc without_clock_nets {block names} {
  return [lmap name $names {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} continue
    set name
  }]
}
