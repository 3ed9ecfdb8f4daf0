# EXPOSURE_LEVEL (slice or top), EXPOSURE_CORNER (ss, tt or ff) and
# EXPOSURE_MODE (func or shift) choose the session. EXPOSURE_DB and
# EXPOSURE_SPEF name the routed database and its parasitics, EXPOSURE_VIEWS the
# slice's Liberty views for the top.
proc fail {message} {
  puts "EXPOSURE FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set level [setting EXPOSURE_LEVEL]
set corner [setting EXPOSURE_CORNER]
set mode [setting EXPOSURE_MODE]
set hold_limit [setting EXPOSURE_HOLD_PS 5.0]
set slew_limit [setting EXPOSURE_SLEW_PS 90.0]
switch $level {
  slice {source flow/fidx_slice/settings.tcl}
  top {source flow/fidx/settings.tcl}
  default {fail "unknown level $level"}
}
set database [setting EXPOSURE_DB $build_dir/6_final.odb]
set spef [setting EXPOSURE_SPEF $build_dir/6_final.spef]
foreach file [list $orfs_vars $database $spef $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing $file"
  }
}
source $orfs_vars

# libraries of one corner
switch $corner {
  ss {set libraries $::env(WC_NLDM_LIB_FILES)}
  tt {set libraries $::env(TC_NLDM_LIB_FILES)}
  ff {set libraries $::env(BC_NLDM_LIB_FILES)}
  default {fail "unknown corner $corner"}
}
if {$level eq "slice"} {
  foreach master {fakeregfile_128x64 fakeram_256x64} {
    lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
  }
} else {
  lappend libraries [setting EXPOSURE_VIEWS build/slice/views]/fidx_slice_$corner.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    fail "missing $library"
  }
  read_liberty $library
}

# the SPEF must be this level's
set stream [open $spef]
set header [read $stream 4096]
close $stream
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> name] || $name ne $design} {
  fail "$spef is not the SPEF of $design"
}

read_db $database
sta::redirect_string_begin
set status [catch {read_spef $spef} result]
set messages [sta::redirect_string_end]
if {$status} {
  fail "read_spef: $result"
}
set warnings [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $messages]
if {[llength $warnings] > 0} {
  fail "read_spef: [llength $warnings] messages, first: [lindex $warnings 0]"
}
set sdc_mode $mode
set clock_tree_built 1
read_sdc $sdc_file

# Every driver with a load must have parasitics, since a net that the SPEF
# lacks would be timed on pin capacitance alone and hide its slew.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set bare {}
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
    # a load that the network of the driver above misses
    continue
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
      fail "annotation report names $name, which the design does not have"
    }
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other ne $pin && [$other is_load]} {
        incr loads
      }
    }
    $iterator finish
    if {$section eq "partial" || $loads > 0} {
      lappend bare $name
    }
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$section ne "partial"} {
  fail "no annotation report"
}
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded nets without parasitics, first [lindex $bare 0]"
}

# instances, fill and taps left out
set block [ord::get_db_block]
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr instances
  }
}
puts "EXPOSURE instances $instances"

# hold endpoints under the limit
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max [expr {$hold_limit - 1e-3}]]
puts "EXPOSURE hold_count [llength $ends]"
foreach end $ends {
  puts [format "EXPOSURE hold %s %.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}

# pins over the transition limit, data and clock network apart
set over {}
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_limit} {
    set net [get_nets -quiet -of_objects $pin]
    set net [expr {$net in {"" NULL} ? "-" : [get_full_name $net]}]
    lappend over [list [get_full_name $pin] $slew [expr {[sta::is_clock $pin] ? "clock" : "data"}] $net]
  }
}
puts "EXPOSURE slew_count [llength $over]"
foreach entry $over {
  lassign $entry name slew kind net
  puts [format "EXPOSURE slew %s %.2f %s %s" $name $slew $kind $net]
}
puts "EXPOSURE end"
