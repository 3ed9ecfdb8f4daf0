source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set clock_tree_built 1
open_finish_stage 4_cts $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# routing view of the slice
# The router takes M7 as full wherever a slice has M6 metal, pin or blockage,
# while the detailed router finds it free, and then sends every bus round the
# slices (675,084 um of wire and -324.8 ps before repair, against 519,184 um
# and -66.2 ps with M7 over the slices). While the nets are routed globally,
# each slice is swapped for a copy of its abstract without M6, whose supply
# pins keep only their ends at the outline, and M6 is blocked over it by a
# routing blockage. The copy's Liberty views are the slice's own under its
# name. The slice goes back before the database is written.
set block [ord::get_db_block]
set route_master ${slice_master}_route
set route_views $build_dir/route_view
file mkdir $route_views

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
  error "global route: no macro $slice_master in $abstract"
}
write_text $route_views/$route_master.lef $text
read_lef $route_views/$route_master.lef

foreach corner $repair_corners {
  set view [lsearch -inline -glob [corner_libraries $corner] */${slice_master}_$corner.lib]
  set text [read_text $view]
  if {![regsub "library \\(\"?${slice_master}_$corner\"?\\)" $text "library (\"${route_master}_$corner\")" text]
      || ![regsub "cell \\(\"?$slice_master\"?\\)" $text "cell (\"$route_master\")" text]} {
    error "global route: no cell $slice_master in $view"
  }
  write_text $route_views/${route_master}_$corner.lib $text
  read_liberty -corner $corner $route_views/${route_master}_$corner.lib
}

set db [ord::get_db]
set m6 [[ord::get_db_tech] findLayer M6]
set blockages {}
foreach inst [macro_instances $block] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![$inst swapMaster [$db findMaster $route_master]]} {
    error "global route: [$inst getName] keeps its master"
  }
  set box [$inst getBBox]
  lappend blockages [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# global route
file mkdir $build_dir/reports
pin_access
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/reports/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_worst_slack -min
report_check_types -max_slew -violators

# repair on global route parasitics
# Extraction of the routed top gave 25 fF on two-pin nets that the global
# routes estimate at 18 to 20 fF, and up to 243 ps of slew where they showed
# 127 to 155 ps, so every layer's resistance and capacitance is raised by
# that ratio while the nets are repaired. The long nets into the north slices
# and the port nets break the slew limit only once they are routed, so the
# design rules are repaired here too. The second round repairs what the
# incremental routing of the first one moved.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $wire_rc_scale}] \
      -capacitance [expr {$capacitance * $wire_rc_scale}]
  }
}
close $platform_rc
for {set round 1} {$round <= $repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/5_1_global_route.congestion_repair_$round.rpt
}

# fill ahead of detailed routing, so that no spacer lands beside a wire
filler_placement $::env(FILL_CELLS)
check_placement

# slices back
foreach inst [macro_instances $block] {
  if {[[$inst getMaster] getName] eq $route_master} {
    $inst swapMaster [$db findMaster $slice_master]
  }
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

close_finish_stage 5_1_global_route
estimate_parasitics -global_routing
report_finish_stage 5_1_global_route

# overflow, read back from the router's grid
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set overflow 0
for {set level 2} {$level <= 7} {incr level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
      if {$excess > 0} {
        set overflow [expr {$overflow + $excess}]
      }
    }
  }
}
set metrics [open $build_dir/reports/5_1_global_route.metrics a]
puts $metrics [format "overflow %.0f" $overflow]
puts $metrics "slew_violations [sta::max_slew_violation_count]"
close $metrics
