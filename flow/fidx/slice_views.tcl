source build/slice/orfs_vars.tcl

set corner $::env(SLICE_VIEW_CORNER)
set views build/top/abstract
if {[info exists ::env(SLICE_VIEW_DIR)]} {
  set views $::env(SLICE_VIEW_DIR)
}
file mkdir $views

# one corner to a session
# With both corners loaded, the fast view gets the slow clock-to-output and
# hides hold misses at the top.
switch $corner {
  ss {set libraries $::env(LIB_FILES)}
  tt {set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
  ff {set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
  default {error "slice views: unknown corner $corner"}
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(SLICE_VIEW_DB)

# These Liberty views are the fallback while the slice has none of its own,
# and SLICE_VIEW_LIBERTY=0 leaves them out. They are written in the flow's own
# mode, where scan_en is free, so that the scan pins keep their arcs, and
# without the slice SDC's driving cell, which would otherwise be counted into
# every arc.
if {![info exists ::env(SLICE_VIEW_LIBERTY)] || $::env(SLICE_VIEW_LIBERTY)} {
  set ::sdc_mode flow
  set ::sdc_views 1
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  read_sdc constraints/fidx_slice.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name fidx_slice_$corner $views/fidx_slice_$corner.lib
}

proc read_text {name} {
  set stream [open $name]
  set text [read $stream]
  close $stream
  return $text
}

# The supply straps cross the whole slice and are pins of the abstract
# already, so only the shapes narrower than the slice are kept.
proc wire_obstructions {text layer width} {
  set obstructions [string range $text [string first "\n  OBS\n" $text] end]
  set pattern "\n    LAYER $layer ;\n((?: +RECT \[^\n\]+\n)+)"
  if {![regexp $pattern $obstructions -> rectangles]} {
    return ""
  }
  set kept ""
  foreach line [split [string trimright $rectangles] "\n"] {
    lassign [regexp -inline -all {[-0-9.]+} $line] x1 y1 x2 y2
    if {$x2 - $x1 < $width - 0.001} {
      append kept "$line\n"
    }
  }
  return $kept
}

if {$corner eq "ss"} {
  # abstract
  # The global router takes M7 as full wherever the abstract blocks M6, so an
  # M6 blockage over the whole outline, or over each supply strap, sends the
  # north row's buses round the slices. M1 to M5 keep the blockage over the
  # occupied area, which also covers the cells' own metal that an exact
  # abstract leaves out, and M6 gets the exact shapes of the slice's wires.
  set bloated $views/fidx_slice.bloated.lef
  set exact $views/fidx_slice.exact.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  write_abstract_lef $exact

  set text [read_text $bloated]
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  set m6_shapes [wire_obstructions [read_text $exact] M6 $width]
  set blockage "\n    LAYER M6 ;\n( +RECT \[^\n\]+\n)+"
  set replacement [expr {$m6_shapes eq "" ? "\n" : "\n    LAYER M6 ;\n$m6_shapes"}]
  if {![regsub $blockage $text [string map {\\ \\\\ & \\&} $replacement] text]} {
    error "slice views: no M6 blockage in the abstract"
  }
  set stream [open $views/fidx_slice.lef w]
  puts -nonewline $stream $text
  close $stream
  file delete $bloated $exact
  puts "slice views: [regexp -all {RECT} $m6_shapes] M6 obstruction shapes"
}
