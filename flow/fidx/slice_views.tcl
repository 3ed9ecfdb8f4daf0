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

# Liberty views
# They are written in the flow's own mode, where scan_en is free, so that the
# scan pins keep their arcs, and without the slice SDC's driving cell, which
# would otherwise be counted into every arc.
set ::sdc_mode flow
set ::sdc_views 1
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/fidx_slice.sdc
if {[info exists ::env(SLICE_VIEW_SPEF)]} {
  read_spef $::env(SLICE_VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fidx_slice_$corner $views/fidx_slice_$corner.lib

# abstract
# The top routes over a slice on M7 alone, so M1 to M6 are blocked over the
# whole outline, whatever the slice's own wires. The bloated abstract stops
# its blockage at the last row, and the blockage is stretched to the outline.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/fidx_slice.lef
  set stream [open $views/fidx_slice.lef]
  set text [read $stream]
  close $stream
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT  0 0 %g %g ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![regsub "(\n    LAYER $layer ;\n +)RECT \[^\n\]+" $text "\\1$outline" text]} {
      error "slice views: no $layer blockage in the abstract"
    }
  }
  set stream [open $views/fidx_slice.lef w]
  puts -nonewline $stream $text
  close $stream
}
