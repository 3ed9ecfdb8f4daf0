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

# The views are written in the flow's own mode, where scan_en is free, so that
# the scan pins keep their arcs. The driver of the slice SDC is left out,
# because it would be counted into every arc of the view.
set ::sdc_mode flow
set ::sdc_views 1
read_sdc constraints/fidx_slice.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fidx_slice_$corner $views/fidx_slice_$corner.lib
if {$corner eq "ss"} {
  # abstract
  # The global router takes M7 as blocked wherever the abstract blocks M6, so a
  # slice covered by an M6 blockage would send the north row's buses around the
  # slices instead of over them. Until the slice is routed, its only M6 metal is
  # its supply straps, which the abstract already holds as pins, so the M6
  # blockage is left out. A routed slice keeps it.
  write_abstract_lef -bloat_occupied_layers $views/fidx_slice.lef
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {!$wired} {
    set stream [open $views/fidx_slice.lef]
    set text [read $stream]
    close $stream
    set blockage {\n    LAYER M6 ;\n( +RECT [^\n]+\n)+}
    if {![regsub $blockage $text "\n" text]} {
      error "slice views: no M6 blockage in the abstract"
    }
    set stream [open $views/fidx_slice.lef w]
    puts -nonewline $stream $text
    close $stream
  }
}
