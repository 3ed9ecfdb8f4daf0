# Trial of the corner caps of eco/frozen_clock.tcl on a routed Rev B slice.
# It holds the clock nets as the ECO does, and for each corner-spacing marker
# against a clock net in the sign-off routing check's tile reports, tests
# whether the gap between the two corners overlaps a held shape, which the
# router would keep its spacing from. It reports the counts and fails if a
# marker is not overlapped or a marker's clock net is not found.
#   TRIAL_DB=build/slice_revb/6_final.odb \
#   TRIAL_TILES=build/signoff/fidx_slice_revb/routing \
#   openroad -exit -no_init -threads 2 tests/trials/corner_caps.tcl
# With TRIAL_NO_CAPS=1 the clock nets are held without caps, as in run
# reset_edges_revb_slice, and the trial must fail.
source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source eco/fidx_slice_settings.tcl
source eco/common.tcl
source eco/frozen_clock.tcl
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
if {[info exists ::env(TRIAL_NO_CAPS)]} {
  set clock_corner_spacing {}
}
set kept [keep_clock_wires $block]
set held [hold_clock_wires $block $kept]

set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    dict set held_nets [string map {\\ {}} [$net getName]] $net
  }
}
set caught 0
set missed 0
set unfound 0
set signal 0
set tiles [glob -nocomplain $::env(TRIAL_TILES)/tile*.rpt]
if {$tiles eq ""} {
  error "corner caps trial: no tile reports in $::env(TRIAL_TILES)"
}
foreach file $tiles {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {![string match "violation type: Corner*" [lindex $lines $i]]} continue
    set sources [lindex $lines [expr {$i + 1}]]
    set bbox [lindex $lines [expr {$i + 2}]]
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $bbox -> x1 y1 x2 y2 name]} {
      error "corner caps trial: unparsed line '$bbox' in $file"
    }
    set clock ""
    set clock_like 0
    foreach {match source} [regexp -all -inline {net:(\S+)} $sources] {
      set key [string map {\\ {}} $source]
      if {[dict exists $held_nets $key]} {
        set clock [dict get $held_nets $key]
      } elseif {[string match *clk* $key]} {
        set clock_like 1
      }
    }
    if {$clock eq ""} {
      if {$clock_like} {
        incr unfound
        puts "not found: $sources"
      } else {
        incr signal
      }
      continue
    }
    set layer [$tech findLayer $name]
    set gx1 [expr {round($x1 * $dbu)}]
    set gy1 [expr {round($y1 * $dbu)}]
    set gx2 [expr {round($x2 * $dbu)}]
    set gy2 [expr {round($y2 * $dbu)}]
    set hit 0
    foreach swire [$clock getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set overlap_x [expr {min([$box xMax], $gx2) - max([$box xMin], $gx1)}]
        set overlap_y [expr {min([$box yMax], $gy2) - max([$box yMin], $gy1)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      incr caught
    } else {
      incr missed
      puts "missed: $sources $bbox"
    }
  }
}
puts "corner caps trial: $caught markers against clock nets overlapped, $missed not, $unfound clock nets not found, $signal markers between signal nets"
if {$missed > 0 || $unfound > 0} {
  error "corner caps trial: failed"
}
