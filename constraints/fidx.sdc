if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FIDX_SDC_MODE)]} {
  set mode $::env(FIDX_SDC_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "fidx.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set stg_period 10000
} else {
  set core_period 833.3
  set stg_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name stg_clk -period $stg_period [get_ports stg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan_en and test_mode are held at 0 in func and at 1 in shift, and left free
# in the flow's own mode so that shift paths get hold repair together with func
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_transition 120 [current_design]

# outside drivers and loads
set_load 5 [all_outputs]
# timing views are written without the driver, which would otherwise be counted
# into every arc of the view
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set stg_ref [at_mean_arrival stg_clk]
if {$mode eq "shift"} {
  set rec_budget 4000
  set idx_budget 4000
  set other_budget 4000
} else {
  set rec_budget 320
  set idx_budget 450
  set other_budget 320
}

# record stream
set rec_inputs [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]
set_input_delay {*}$core_ref -max $rec_budget $rec_inputs
set_input_delay {*}$core_ref -min 0 $rec_inputs
set_output_delay {*}$core_ref -max $rec_budget [get_ports rec_tready]
set_output_delay {*}$core_ref -min 0 [get_ports rec_tready]

# index stream
set_input_delay {*}$stg_ref -max $idx_budget [get_ports idx_tready]
set_input_delay {*}$stg_ref -min 0 [get_ports idx_tready]
set idx_outputs [get_ports {idx_tvalid idx_tdata[*] idx_tlast}]
set_output_delay {*}$stg_ref -max $idx_budget $idx_outputs
set_output_delay {*}$stg_ref -min 0 $idx_outputs

# scan
# The last chain ends on the storage clock's flops, so its scan output is
# timed against stg_clk.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_ref -max $other_budget $scan_inputs
set_input_delay {*}$core_ref -min 0 $scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_ref -max $other_budget $core_scan_outputs
set_output_delay {*}$core_ref -min 0 $core_scan_outputs
set_output_delay {*}$stg_ref -max $other_budget [get_ports {scan_out[7]}]
set_output_delay {*}$stg_ref -min 0 [get_ports {scan_out[7]}]

# scan data in functional operation
# Every scan flop takes its D input while scan_en is 0, so scan_in and the
# slices' scan pins carry no function in func mode, and their setup is timed
# in shift mode only. Their hold check stays. The testbench's scan noise run
# drives random scan_in during traffic and sees every output unchanged.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -through [get_pins {u_slice_*/scan_in[*]}]
  set_false_path -setup -through [get_pins {u_slice_*/scan_out[*]}]
}

# asynchronous resets
# Both resets are asserted without a clock and reach only the first reset
# synchronizers, directly and through the AND that puts the index FIFO in
# reset while either is low. Their paths are bounded to one core period and
# have no hold check.
set_max_delay -ignore_clock_latency 833 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 833 -from [get_ports stg_rst_n]
set_false_path -hold -from [get_ports stg_rst_n]

# index FIFO crossing
# The Gray pointers cross into two-stage synchronizers. Each bit is bounded to
# one core period, the shorter of the two, so that no two pointer steps arrive
# out of order, and the first stages take no hold check.
set write_pointer_sync [get_cells u_index_fifo/u_write_sync/*]
set_max_delay -ignore_clock_latency 833 -from [get_clocks core_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $write_pointer_sync
set read_pointer_sync [get_cells u_index_fifo/u_read_sync/*]
set_max_delay -ignore_clock_latency 833 -from [get_clocks stg_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks stg_clk] -to $read_pointer_sync
# The read side's hold flag crosses into a two-stage synchronizer of its own,
# bounded and without hold check like the pointers.
set held_sync [get_cells u_index_fifo/u_held_sync/*]
set_max_delay -ignore_clock_latency 833 -from [get_clocks stg_clk] -to $held_sync
set_false_path -hold -from [get_clocks stg_clk] -to $held_sync
# A FIFO entry is loaded at the same edge as the write pointer that covers it,
# and that pointer passes two synchronizer stages before the storage side reads
# the entry, so the same bound of one core period keeps the entry settled.
set fifo_entries [get_cells u_index_fifo/g_entry*]
set_max_delay -ignore_clock_latency 833 -from $fifo_entries -to [get_clocks stg_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks stg_clk]

# scan crossing
# The scan inputs of the flops keep their setup checks while scan_en is 0, so
# the last chain's step from the lockup latch on the core clock into its first
# storage flop is a crossing outside shift mode. Only the shift clock moves
# data along it, and it is bounded like the other crossings. The latch exists
# once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {$mode ne "shift" && [llength $lockups]} {
  set_max_delay -ignore_clock_latency 833 -from $lockups -to [get_clocks stg_clk]
  set_false_path -hold -from $lockups -to [get_clocks stg_clk]
}

# flow mode
# The flow's own mode times the test paths with the functional clocks. scan_en
# and test_mode are held by case analysis in every sign-off mode, and scan_in
# feeds only scan inputs, which shift mode times at its own period, so paths
# from these ports get half the shift period here instead of a functional cycle.
if {$mode eq "flow"} {
  set_max_delay 5000 -from [get_ports {scan_en test_mode scan_in[*]}]
}
