source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set clock_tree_built 1
open_finish_stage 5_4_hold $report_corners

close_finish_stage 6_final
write_def $build_dir/6_final.def

# netlist without fill and taps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# Read back into each corner, since the extraction annotates only one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_final.spef
foreach corner $report_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_finish_stage 6_final

