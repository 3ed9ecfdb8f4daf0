# Trial of the corner-spacing search of eco/frozen_clock.tcl on a routed
# Rev B slice whose clock nets were held without caps. It holds the clock
# nets as the ECO does, runs clock_corner_spacings, and compares what it
# finds with the corner-spacing lines of the sign-off routing check's
# violations.txt (clock net and signal net of each). It fails if a line of
# that file names a pair that the search does not find.
#   TRIAL_DB=build/slice_revb/6_final.odb \
#   TRIAL_VIOLATIONS=build/signoff/fidx_slice_revb/routing/violations.txt \
#   openroad -exit -no_init -threads 2 tests/trials/corner_caps.tcl
# With TRIAL_SPACING set (um), every layer's corner spacing is replaced by
# it, so that a smaller one shows the trial failing.
source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source eco/fidx_slice_settings.tcl
source eco/common.tcl
source eco/frozen_clock.tcl
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
if {[info exists ::env(TRIAL_SPACING)]} {
  dict for {layer spacing} $clock_corner_spacing {
    dict set clock_corner_spacing $layer $::env(TRIAL_SPACING)
  }
}
set kept [keep_clock_wires $block]
set held [hold_clock_wires $block $kept]
set start [clock milliseconds]
set found [clock_corner_spacings $block $held]
puts "search took [expr {([clock milliseconds] - $start) / 1000}] s"

set pairs {}
dict for {signal list} $found {
  foreach pair $list {
    dict set pairs [list [string map {\\ {}} [lindex $pair 0]] [string map {\\ {}} $signal]] 1
  }
}
set stream [open $::env(TRIAL_VIOLATIONS)]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set listed 0
set matched 0
foreach line $lines {
  if {![string match "Corner Spacing/*" $line]} continue
  if {![regexp {^Corner Spacing/(\S+): (\S+) and (\S+) at } $line -> layer first second]} {
    error "corner caps trial: unparsed line '$line'"
  }
  incr listed
  if {[dict exists $pairs [list $first $second]] || [dict exists $pairs [list $second $first]]} {
    incr matched
  } else {
    puts "not found: $line"
  }
}
puts "corner caps trial: $matched of $listed listed corner spacings found, [dict size $pairs] pairs found in all"
if {$listed == 0 || $matched < $listed} {
  error "corner caps trial: failed"
}
