# Trial of the signal-side patches of eco/frozen_clock.tcl on a routed Rev B
# slice, whose clock wires are back in place. It holds the clock nets as the
# ECO does to read their shapes, gives them back, searches for corner
# spacings and runs patch_corner_spacings on them, and reports how many
# windows the router's checker leaves with a marker of their signal net.
#   TRIAL_DB=build/slice_revb/6_1_eco.odb TRIAL_REPORT=build/trials/corner_patches.txt \
#   openroad -exit -no_init -threads 2 tests/trials/corner_patches.tcl
# With TRIAL_BAD_PATCH set, each patch is drawn as the held shape's own box
# grown by a track's width, a short to the clock net, so that every window
# must keep a marker after its patch: the trial then fails if the checker
# passes any such patch. The database is not written back.
source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source eco/fidx_slice_settings.tcl
source eco/common.tcl
source eco/frozen_clock.tcl
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set bad [info exists ::env(TRIAL_BAD_PATCH)]
if {$bad} {
  rename corner_patch good_corner_patch
  proc corner_patch {layer signal held overlap} {
    lassign $held x1 y1 x2 y2
    set width [$layer getWidth]
    return [list [expr {$x1 - $width}] [expr {$y1 - $width}] [expr {$x2 + $width}] [expr {$y2 + $width}]]
  }
}
set kept [keep_clock_wires $block]
set held [hold_clock_wires $block $kept]
release_clock_wires $block $kept $held
set found [clock_corner_spacings $block $held]
set pairs [llength [concat {*}[dict values $found]]]
if {$pairs == 0} {
  error "corner patches trial: the search found no corner spacing to patch"
}
file mkdir [file dirname $::env(TRIAL_REPORT)]
set left [llength [patch_corner_spacings $block $held $found $::env(TRIAL_REPORT)]]
puts "corner patches trial: $pairs corner spacings, $left signal nets left with a marker in a window[expr {$bad ? ", bad patches" : ""}]"
if {$bad} {
  set stream [open $::env(TRIAL_REPORT)]
  set kept_bad [regexp -all -line {\) after 0,} [read $stream]]
  close $stream
  if {$kept_bad} {
    error "corner patches trial: failed, the checker passed $kept_bad bad patches"
  }
}
if {!$bad && $left} {
  error "corner patches trial: failed, $left signal nets left"
}
