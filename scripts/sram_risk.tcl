# SRAM_SCALE (the cells' SS/TT delay ratio), SRAM_SLICE_DIR and SRAM_OUT
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set slice_dir [setting SRAM_SLICE_DIR build/slice]
set scale [setting SRAM_SCALE 1.35]
set out_name [setting SRAM_OUT $slice_dir/reports/sram_risk.rpt]
set sram_masters {fakeregfile_128x64 fakeram_256x64}

source $slice_dir/orfs_vars.tcl
foreach library $::env(WC_NLDM_LIB_FILES) {
  read_liberty $library
}
foreach master $sram_masters {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}
read_verilog $slice_dir/6_final.v
link_design fidx_slice
read_spef $slice_dir/6_final.spef
set sdc_mode func
set clock_tree_built 1
read_sdc constraints/fidx_slice.sdc

# the typical SRAM arcs slowed by the cells' own ratio on top of the SDC's 10%
set srams [concat [get_cells -filter "ref_name == fakeregfile_128x64" *] [get_cells -filter "ref_name == fakeram_256x64" *]]
if {![llength $srams]} {
  puts "sram risk: FAIL: no SRAM instances"
  exit 1
}
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]

set stream [open $out_name w]
# a path found is gone once the timer searches again, so each slack is read at once
foreach {label derate} [list "SDC derate" 1.10 "scaled by $scale" [expr {1.10 * $scale}]] {
  set_timing_derate -late $derate -cell_delay $sram_cells
  foreach {kind option pins} [list launched -through $sram_outputs captured -to $sram_inputs] {
    set paths [find_timing_paths $option $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      puts "sram risk: FAIL: no path $kind by an SRAM"
      exit 1
    }
    puts $stream [format "%-16s SRAM-%-8s slack %7.1f ps" $label $kind [get_property [lindex $paths 0] slack]]
  }
}
close $stream
set_timing_derate -late [expr {1.10 * $scale}] -cell_delay $sram_cells
report_checks -through $sram_outputs -path_delay max -format end >> $out_name
report_checks -to $sram_inputs -path_delay max -format end >> $out_name
puts "sram risk: written $out_name"
