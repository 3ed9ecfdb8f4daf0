# FLAT_CORNER (ss, tt or ff) and FLAT_MODE (func or shift) choose the session.
# FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF and FLAT_SLICE_SPEF can
# name other inputs than the routed databases' own, FLAT_SDC another SDC than
# the top's (the Rev B one), and FLAT_REPORTS another folder for the report.
source flow/fidx/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER ss]
set mode [setting FLAT_MODE func]

proc fail {message} {
  puts "flat timing: $::corner $::mode FAIL: $message"
  exit 1
}

# Runs a command with its messages captured, and fails on any warning or
# error in them, so that a name that the netlist or SPEF does not match is
# never dropped in silence.
proc run_clean {what args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$what: $result"
  }
  set messages [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $text]
  if {[llength $messages] > 0} {
    fail "$what: [llength $messages] messages, first: [lindex $messages 0]"
  }
}

set inputs [dict create \
  variables $orfs_vars \
  top_netlist [setting FLAT_TOP_NETLIST $build_dir/6_final.v] \
  slice_netlist [setting FLAT_SLICE_NETLIST build/slice/6_final.v] \
  top_spef [setting FLAT_TOP_SPEF $build_dir/6_final.spef] \
  slice_spef [setting FLAT_SLICE_SPEF build/slice/6_final.spef] \
  constraints [setting FLAT_SDC $sdc_file]]
dict for {kind file} $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no $kind at $file"
  }
}
source $orfs_vars

# Each SPEF must be the one of its level, since read_spef -path would
# otherwise annotate the top's nets from the slice's file without a word.
foreach {kind level} [list top_spef $design slice_spef $slice_master] {
  set stream [open [dict get $inputs $kind]]
  set header [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> name]} {
    fail "no *DESIGN line in [dict get $inputs $kind]"
  }
  if {$name ne $level} {
    fail "[dict get $inputs $kind] is the SPEF of $name, not of $level"
  }
}

# libraries of one corner
# The SRAM models have a typical view only, which every corner reads with the
# slice's wider derate.
switch $corner {
  ss {set libraries $::env(WC_NLDM_LIB_FILES)}
  tt {set libraries $::env(TC_NLDM_LIB_FILES)}
  ff {set libraries $::env(BC_NLDM_LIB_FILES)}
  default {fail "unknown corner $corner"}
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set sram_masters {fakeregfile_128x64 fakeram_256x64}
foreach master $sram_masters {
  lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}
foreach library $libraries {
  read_liberty $library
}

# both levels
run_clean "top netlist" read_verilog [dict get $inputs top_netlist]
run_clean "slice netlist" read_verilog [dict get $inputs slice_netlist]
run_clean "link" link_design $design
set slices [get_cells -filter "ref_name == $slice_master" *]
if {[llength $slices] != 6} {
  fail "found [llength $slices] slice instances, expected 6"
}

# parasitics, the slice's once for each copy under its instance path
run_clean "top SPEF" read_spef [dict get $inputs top_spef]
foreach slice $slices {
  run_clean "slice SPEF at [get_full_name $slice]" \
    read_spef -path [get_full_name $slice] [dict get $inputs slice_spef]
}

set sdc_mode $mode
set clock_tree_built 1
read_sdc [dict get $inputs constraints]
set sram_cells [get_lib_cells [lmap master $sram_masters {format "*/%s" $master}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

file mkdir [setting FLAT_REPORTS $build_dir/reports]
set report_name [setting FLAT_REPORTS $build_dir/reports]/flat_${corner}_$mode.rpt
set report [open $report_name w]

# annotation
# Drivers without parasitics are split by their loads. Those without a load
# (the tree's dummy loads, unread inputs) have no wire and no delay to
# compute. Any other one, and any driver whose network misses a load, fails
# the session, because its delays would come from pin capacitance alone.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

set section ""
set unloaded [dict create]
set missing {}
set partial {}
set counted [dict create unannotated -1 partial -1]
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counted unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counted partial $count
  } elseif {$section eq "partial" && [llength $partial] > 0 && [regexp {^  (\S+)$} $line -> name]} {
    # a load that the network of the driver above misses
    lset partial end [concat [lindex $partial end] $name]
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "annotation report names $name, which the netlist does not have"
    }
    if {$section eq "partial"} {
      lappend partial [list $name]
    } elseif {[load_count $pin] == 0} {
      if {[$pin is_top_level_port]} {
        set kind "unread input ports"
      } elseif {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        set kind "cell outputs without a net"
      } else {
        set kind "cell outputs with a net but no load"
      }
      dict lappend unloaded $kind $name
    } else {
      lappend missing $name
    }
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
set listed [expr {[llength $missing] + [llength $partial]}]
dict for {kind names} $unloaded {
  incr listed [llength $names]
}
if {[dict get $counted unannotated] < 0 || [dict get $counted partial] < 0 \
      || $listed != [dict get $counted unannotated] + [dict get $counted partial]} {
  fail "annotation report gives counts $counted but lists $listed drivers"
}

puts $report "parasitics: [dict get $inputs top_spef] on $design,\
  [dict get $inputs slice_spef] on [lmap slice $slices {get_full_name $slice}]"
puts $report "drivers without parasitics and without a load:"
dict for {kind names} $unloaded {
  puts $report [format "  %6d %s" [llength $names] $kind]
  foreach name $names {
    puts $report "         $name"
  }
}
puts $report "loaded drivers without parasitics: [llength $missing]"
foreach name $missing {
  puts $report "  $name"
}
puts $report "drivers whose parasitics miss a load, and the loads: [llength $partial]"
foreach entry $partial {
  puts $report "  [lindex $entry 0]: [join [lrange $entry 1 end]]"
}
close $report

foreach name [lrange $missing 0 19] {
  puts "flat timing: no parasitics on the net of $name"
}
foreach entry [lrange $partial 0 19] {
  puts "flat timing: the parasitics of the net of [lindex $entry 0] miss [join [lrange $entry 1 end]]"
}
if {[llength $missing] + [llength $partial] > 0} {
  fail "loaded nets without parasitics: [llength $missing], nets whose parasitics miss a load:\
    [llength $partial], listed in $report_name"
}
puts "flat timing: every loaded net has parasitics\
  ([dict get $counted unannotated] drivers without a load left out)"

# report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_name
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_name

# Each hold endpoint is sorted by where its path starts and ends: inside one
# slice, across a slice edge, or at the top alone.
proc place_of {pin} {
  if {[regexp {^(u_slice_[0-9]+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Path ends are freed by the next search, so each is written out at once.
proc describe {end} {
  format "  %8.1f %s %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}
set setup_misses [lmap end [find_timing_paths -path_delay max -group_path_count 200000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max -1e-6] {describe $end}]
set setup_failing [llength $setup_misses]

set bin_width 10
set bins {}
set worst [dict create slice inf interface inf top inf]
set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 1e6]
set hold_misses {}
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack < 0} {
    lappend hold_misses [describe $end]
  }
  set from [place_of [get_property $end startpoint]]
  set to [place_of [get_property $end endpoint]]
  if {$from eq $to} {
    set kind [expr {$to eq "top" ? "top" : "slice"}]
  } else {
    set kind interface
  }
  dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
  dict incr bins [expr {int(floor($slack / $bin_width)) * $bin_width}]
}

set out [open $report_name a]
puts $out "\nflat timing at $corner in $mode"
puts $out [format "setup wns %.1f ps tns %.1f ps, %d failing endpoints" $setup_wns $setup_tns $setup_failing]
puts $out [format "hold wns %.1f ps tns %.1f ps, %d failing endpoints" $hold_wns $hold_tns [llength $hold_misses]]
dict for {kind slack} $worst {
  puts $out [format "hold worst %-9s %8.1f ps" $kind $slack]
}
puts $out "hold endpoints [llength $ends], by slack"
set shown 0
foreach low [lsort -integer [dict keys $bins]] {
  if {$low >= 100} {
    incr shown [dict get $bins $low]
    continue
  }
  puts $out [format "  %5d to %5d ps %7d" $low [expr {$low + $bin_width}] [dict get $bins $low]]
}
puts $out [format "  100 ps and more %7d" $shown]
foreach {check misses} [list setup $setup_misses hold $hold_misses] {
  puts $out "failing $check endpoints, slack in ps, startpoint and endpoint"
  foreach line $misses {
    puts $out $line
  }
}
close $out
puts [exec sed -n {/^flat timing at/,/^  100 ps and more/p} $report_name]

set figures [format "setup %.1f ps (%d failing), hold %.1f ps (%d failing)" \
  $setup_wns $setup_failing $hold_wns [llength $hold_misses]]
if {$setup_wns < 0 || $hold_wns < 0} {
  fail "negative slack, $figures"
}
puts "flat timing: $corner $mode PASS $figures"
