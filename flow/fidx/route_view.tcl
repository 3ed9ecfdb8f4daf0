# routing view of the slice
# The router takes M7 as full wherever a slice has M6 metal, pin or blockage,
# while the detailed router finds it free, and then sends every bus round the
# slices (675,084 um of wire and -324.8 ps before repair, against 519,184 um
# and -66.2 ps with M7 over the slices). While the nets are routed globally,
# each slice is swapped for a copy of its abstract without M6, whose supply
# pins keep only their ends at the outline, and M6 is blocked over it by a
# routing blockage. The copy's Liberty views are the slice's own under its
# name. The slice goes back before detailed routing and before the database
# is written.

proc read_text {name} {
  set stream [open $name]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {name text} {
  set stream [open $name w]
  puts -nonewline $stream $text
  close $stream
}

proc route_view_begin {} {
  global slice_master build_dir repair_corners
  set block [ord::get_db_block]
  set route_master ${slice_master}_route
  set route_views $build_dir/route_view
  file mkdir $route_views

  set abstract [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */$slice_master.lef]
  set lines {}
  set section ""
  set skip 0
  foreach line [split [read_text $abstract] "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set section $name
    } elseif {[regexp {^  OBS} $line]} {
      set section OBS
    } elseif {![regexp {^    } $line]} {
      set section ""
      set skip 0
    }
    if {$section eq "OBS" && [regexp {^    LAYER (\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M6"}]
    }
    if {$skip} continue
    if {$section in {VDD VSS} && [regexp {RECT +([-0-9.]+) +[-0-9.]+ +([-0-9.]+)} $line -> x1 x2]
        && $x2 - $x1 > 1.0} {
      continue
    }
    lappend lines $line
  }
  set text [join $lines "\n"]
  if {![regsub "MACRO $slice_master\n" $text "MACRO $route_master\n" text]
      || ![regsub "\nEND $slice_master\n" $text "\nEND $route_master\n" text]} {
    error "route view: no macro $slice_master in $abstract"
  }
  # a database written after global routing already holds the copy's master
  set db [ord::get_db]
  if {[$db findMaster $route_master] eq "NULL"} {
    write_text $route_views/$route_master.lef $text
    read_lef $route_views/$route_master.lef
  }

  foreach corner $repair_corners {
    set view [lsearch -inline -glob [corner_libraries $corner] */${slice_master}_$corner.lib]
    set text [read_text $view]
    if {![regsub "library \\(\"?${slice_master}_$corner\"?\\)" $text "library (\"${route_master}_$corner\")" text]
        || ![regsub "cell \\(\"?$slice_master\"?\\)" $text "cell (\"$route_master\")" text]} {
      error "route view: no cell $slice_master in $view"
    }
    write_text $route_views/${route_master}_$corner.lib $text
    read_liberty -corner $corner $route_views/${route_master}_$corner.lib
  }

  set m6 [[ord::get_db_tech] findLayer M6]
  set blockages {}
  foreach inst [macro_instances $block] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {![$inst swapMaster [$db findMaster $route_master]]} {
      error "route view: [$inst getName] keeps its master"
    }
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $blockages
}

proc route_view_end {blockages} {
  global slice_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst [macro_instances $block] {
    if {[[$inst getMaster] getName] eq "${slice_master}_route"} {
      $inst swapMaster [$db findMaster $slice_master]
    }
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
