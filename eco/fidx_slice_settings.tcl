set reva_dir build/slice
set build_dir build/slice_revb
set sdc_file eco/fidx_slice_revb.sdc
set view_dir $build_dir/views

# repair
# Buffered and resized nets are estimated from placement until they are
# extracted, so the transition limit is repaired 10% beyond it. Hold is
# repaired 4 ps beyond the 10 ps uncertainty, setup 5 ps beyond its limit.
set eco_slew_margin 10
set eco_hold_margin 4.0
set eco_setup_margin 5.0
set eco_limit_percent 3.0

# output ports
# The returns and bc_ready, with the Rev A SDC's minimum output delay, whose
# hold is repaired eco_output_hold_margin beyond eco_hold_margin.
set eco_return_ports {bc_ready dr_valid dr_data[*] dr_kind[*] dr_bank[*] dr_addr[*] st_* scan_out[*]}
set eco_return_min_delay -70.0
set eco_output_hold_margin 10.0
# Their transition is repaired against a limit of eco_output_slew_limit, and
# the Rev B SDC's eco_slew_limit is put back on them after.
set eco_output_slew_limit 75.0
set eco_slew_limit 90.0

# frozen clock wires
# A table SRAM's clock pin read 95.8 ps at SS on the Rev A extraction. Its
# buffer stands below the macro row, since the channel of the macro pair is
# a placement blockage, and the pin sits 44 um up that channel. The Rev A
# router drew the net on M3 there, and two thirds of its 8.5 fF are coupling
# to its neighbours. The wire stays, and the signal wires beside its M3 run
# are routed one track further off.
set eco_clock_clearance_tracks 1

# routing: every signal net is routed again, with the full routing's limit
set eco_route_iterations 64
