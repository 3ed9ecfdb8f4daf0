source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source eco/fidx_slice_settings.tcl
source eco/common.tcl

set clock_tree_built 1
read_corner_libraries $view_corners
read_db $build_dir/6_2_swaps.odb
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

close_finish_stage 6_final
write_def $build_dir/6_final.def

# netlist without fill and taps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_final.spef
foreach corner $view_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_exposure revb $build_dir/reports/eco.exposure
report_finish_stage 6_final

set before [read_instance_state $build_dir/reports/reva.instances]
set share [report_eco_counts $block $before $eco_limit_percent $build_dir/reports/6_final.eco]
if {$share > $eco_limit_percent} {
  error "eco: added and moved cells are [format %.2f $share]% of the start's, over $eco_limit_percent%"
}
