# the mean clock tree path of the slice's registers, from its view
proc slice_insertion {view} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "clock balance: no core_clk pin in $view"
  }
  set pin [string range $text $start [string first {pin(} $text [expr {$start + 4}]]]
  set values {}
  foreach kind {min max} {
    set arc [string range $pin [string first "${kind}_clock_tree_path" $pin] end]
    if {![regexp {cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"} $arc -> value]} {
      error "clock balance: no ${kind}_clock_tree_path in $view"
    }
    lappend values $value
  }
  return $values
}

# Latency in ps at one corner of the session, midway between early and late.
# The pin properties would mix the corners of a session with several.
proc pin_latency {pin {scene ""}} {
  if {$scene eq ""} {
    set scene [sta::cmd_scene]
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $scene]} {
      return [expr {[dict get $corners $scene] * 1e12}]
    }
  }
  error "clock balance: no arrival at [get_full_name $pin] in $scene"
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq $::slice_master || [string match ICG* $cell]} continue
    lappend pins $pin
  }
  return $pins
}

# the mean latency of the core_clk registers at one corner, and each slice's
# offset from it
proc clock_offsets {slices insertion scene} {
  sta::worst_slack_cmd max
  set latencies [lmap pin [register_clock_pins core_clk] {pin_latency $pin $scene}]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set tree [expr {[tcl::mathop::+ {*}$insertion] / 2.0}]
  set offsets {}
  foreach inst $slices {
    set pin [get_pins [$inst getName]/core_clk]
    dict set offsets $inst [expr {[pin_latency $pin $scene] + $tree - $mean}]
  }
  return [list $mean $offsets]
}
