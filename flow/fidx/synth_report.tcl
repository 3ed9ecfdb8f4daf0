source flow/fidx/settings.tcl
source flow/common/load.tcl

read_libraries
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set_flow_options
file mkdir $build_dir/reports

# cells by unit and threshold voltage
# The netlist keeps the hierarchy of synthesis, so the first part of a cell's
# name is the unit that holds it. The slices are counted apart.
set block [ord::get_db_block]
array set units {}
array set flavour {L 0 R 0 SL 0}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit (fidx)
  }
  incr units($unit)
  incr total
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr flavour($vt)
  }
}
set counts [open $build_dir/reports/1_synth.cells w]
foreach unit [lsort [array names units]] {
  puts $counts [format "%-24s %7d" $unit $units($unit)]
}
puts $counts [format "%-24s %7d" "top cells" $total]
foreach vt {L R SL} {
  puts $counts [format "%-24s %7d %5.1f%%" "${vt}VT" $flavour($vt) [expr {100.0 * $flavour($vt) / max(1, $total)}]]
}
close $counts

# timing of the netlist with ideal clocks and no wires
repair_design -pre_placement
set report $build_dir/reports/1_synth.timing.rpt
report_checks -path_delay max -group_path_count 10 -format full \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay max -group_path_count 300 -format end -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
