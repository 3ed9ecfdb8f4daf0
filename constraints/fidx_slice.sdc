# modes: func and shift for sign-off, flow for implementation (func clocks with the
# test inputs left free, so that scan shift paths are timed and repaired too)
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SLICE_SDC_MODE)]} {
  set mode $::env(SLICE_SDC_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "fidx_slice.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF

# core clock
if {$mode eq "shift"} {
  set period 10000.0
  set outside_max 4000.0
} else {
  set period 833.3
  set outside_max 500.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -hold 5.0 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# test mode
# scan_en and test_mode are tied by the tester in every sign-off mode: 0 in
# functional operation, 1 while chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM models have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# electrical
# loads from the routed top, the largest at any slice instance plus about 20%
set_max_transition 120.0 [current_design]
set_load 16.0 [get_ports {bc_ready dr_valid dr_data[*] dr_kind[*] dr_bank[*] dr_addr[*] scan_out[*]}]
set_load 32.0 [get_ports {st_*}]
# timing views are written without the driver, which would otherwise be counted
# into every arc of the view
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets against the mean clock arrival at the slice registers
# The figures come from the routed top (specification chapter, port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
  set broadcast_max $outside_max
  set return_max $outside_max
  set ready_max $outside_max
} else {
  set broadcast_max 530.0
  set return_max 500.0
  set ready_max 530.0
}

# broadcast beat from the column registers of the top
set broadcast [get_ports {bc_valid bc_kind bc_sel bc_src[*] bc_dst[*] bc_pp[*] bc_index[*] bc_tag[*] bc_offset[*]}]
set_input_delay {*}$outside -max $broadcast_max $broadcast
set_input_delay {*}$outside -min 0.0 $broadcast

# reset and drain handshake from registers of the top
set control [get_ports {core_rst_n dr_ready scan_en test_mode}]
set_input_delay {*}$outside -max $outside_max $control
set_input_delay {*}$outside -min 0.0 $control

# scan data from the top's chain, which can arrive just ahead of the mean clock
set scan_data [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $outside_max $scan_data
set_input_delay {*}$outside -min -10.0 $scan_data

# ready, drain words, status and scan outputs to registers of the top
# The negative minimum holds every return for the clock offset between the
# levels, the derate on the insertion that they don't share, and 10 ps.
# bc_ready alone reaches decision logic in the strip without a register.
set returns [get_ports {dr_valid dr_data[*] dr_kind[*] dr_bank[*] dr_addr[*] st_* scan_out[*]}]
set_output_delay {*}$outside -max $return_max $returns
set_output_delay {*}$outside -min -70.0 $returns
set_output_delay {*}$outside -max $ready_max [get_ports bc_ready]
set_output_delay {*}$outside -min -70.0 [get_ports bc_ready]

# test inputs in the flow mode
# The flow times scan_en and test_mode at the core clock so that shift paths get
# their hold repair. They only change between shift and capture, 12 core clock
# periods apart at the 10 ns shift period, so their setup has 12 cycles.
if {$mode eq "flow"} {
  set_multicycle_path 12 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 11 -hold -from [get_ports {scan_en test_mode}]
}

# static slice number
# slice_id is tied at the top and never changes while the clock runs, and each of
# the six instances has its own value, so case analysis can't stand in one shared
# netlist. It gets a loose bound of one period instead of a port budget.
set_max_delay $period -ignore_clock_latency -from [get_ports {slice_id[*]}]
# a tied input has no hold check to meet
set_false_path -hold -from [get_ports {slice_id[*]}]
