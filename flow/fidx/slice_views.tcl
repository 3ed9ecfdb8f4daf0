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
  write_abstract_lef -bloat_occupied_layers $views/fidx_slice.lef
}
