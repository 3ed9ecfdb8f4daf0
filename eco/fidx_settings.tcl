set reva_dir build/top
set build_dir build/top_revb
set sdc_file eco/fidx_revb.sdc
set slice_views build/slice_revb/views
set slice_gds build/slice_revb/6_final.gds

# The slices are timed by their rev b views. The corners take each view of
# their own name from the folder of the SS view.
set ::env(ADDITIONAL_LIBS) $slice_views/fidx_slice_ss.lib

# repair, with the slice's margins
set eco_slew_margin 10
set eco_hold_margin 4.0
set eco_setup_margin 5.0
set eco_limit_percent 3.0

# routing: every signal net is routed again, with the full routing's limit
set eco_route_iterations 64

# transition limit of Rev B (ps), and the clearance of the clock nets whose
# sinks exceed it on the Rev A extraction (eco/fidx_clock_clearance.tcl)
set eco_slew_limit 90.0
set eco_clock_clearance_tracks 1
