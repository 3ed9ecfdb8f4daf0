# The global router takes M7 as full wherever a slice has M6 metal, which the
# detailed router finds free. While nets are routed globally, each slice is
# swapped for a copy of its abstract without M6, under its own name and with
# the slice's Liberty views renamed to match, and M6 is blocked over it by a
# routing blockage. global_route.tcl does the same inline.

proc route_view_text {name} {
  set stream [open $name]
  set text [read $stream]
  close $stream
  return $text
}

proc route_view_write {name text} {
  set stream [open $name w]
  puts -nonewline $stream $text
  close $stream
}

proc route_view_in {block corners} {
  global slice_master build_dir
  set route_master ${slice_master}_route
  set route_views $build_dir/route_view
  file mkdir $route_views

  # abstract without M6
  set abstract [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */$slice_master.lef]
  set lines {}
  set section ""
  set skip 0
  foreach line [split [route_view_text $abstract] "\n"] {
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
  route_view_write $route_views/$route_master.lef $text
  # a database from global routing holds the copy already
  if {[[ord::get_db] findMaster $route_master] eq "NULL"} {
    read_lef $route_views/$route_master.lef
  }

  # Liberty under the copy's name
  foreach corner $corners {
    set view [lsearch -inline -glob [corner_libraries $corner] */${slice_master}_$corner.lib]
    set text [route_view_text $view]
    if {![regsub "library \\(\"?${slice_master}_$corner\"?\\)" $text "library (\"${route_master}_$corner\")" text]
        || ![regsub "cell \\(\"?$slice_master\"?\\)" $text "cell (\"$route_master\")" text]} {
      error "route view: no cell $slice_master in $view"
    }
    route_view_write $route_views/${route_master}_$corner.lib $text
    read_liberty -corner $corner $route_views/${route_master}_$corner.lib
  }

  # swap and block M6
  set db [ord::get_db]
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

proc route_view_out {block blockages} {
  global slice_master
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
