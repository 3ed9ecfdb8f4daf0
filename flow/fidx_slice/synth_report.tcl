source flow/fidx_slice/settings.tcl
source flow/common/load.tcl

read_libraries
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set_flow_options
file mkdir $build_dir/reports

# threshold voltage mix as synthesized
set block [ord::get_db_block]
set total 0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr flavour($vt)
    incr total
  }
}
set mix [open $build_dir/reports/1_synth.vt w]
foreach vt {L R SL} {
  puts $mix [format "%-3s %6d %5.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / max(1, $total)}]]
}
puts $mix [format "all %6d" $total]
close $mix

# timing of the netlist with ideal clocks and no wires
# Synthesis leaves the SRAM data and enable nets unbuffered, so they are
# buffered first, or the slowest paths would be their slews alone.
repair_design -pre_placement
set report $build_dir/reports/1_synth.timing.rpt
report_checks -path_delay max -group_path_count 10 -path_group core_clk -format full \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay max -group_path_count 300 -path_group core_clk -format end \
  -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report

