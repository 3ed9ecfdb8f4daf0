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

# routing: every signal net is routed again, with the full routing's limit
set eco_route_iterations 64
