# BUDGET_LEVEL (slice or top), BUDGET_CORNER (ss, tt or ff), BUDGET_OUT; the
# databases default to the routed ones of both levels
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "port budgets: FAIL: $message"
  exit 1
}

set level [setting BUDGET_LEVEL top]
set corner [setting BUDGET_CORNER ss]
set out_name [setting BUDGET_OUT build/budgets/${level}_$corner.txt]
set slice_dir [setting BUDGET_SLICE_DIR build/slice]
set top_dir [setting BUDGET_TOP_DIR build/top]
set top_spef [setting BUDGET_TOP_SPEF $top_dir/6_final.spef]
set sram_masters {fakeregfile_128x64 fakeram_256x64}

if {$level eq "slice"} {
  source $slice_dir/orfs_vars.tcl
} else {
  source $top_dir/orfs_vars.tcl
}
switch $corner {
  ss {set libraries $::env(WC_NLDM_LIB_FILES)}
  tt {set libraries $::env(TC_NLDM_LIB_FILES)}
  ff {set libraries $::env(BC_NLDM_LIB_FILES)}
  default {fail "unknown corner $corner"}
}
foreach library $libraries {
  read_liberty $library
}

proc average {values} {
  if {![llength $values]} {
    fail "no values to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock arrival, midway between early and late
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

file mkdir [file dirname $out_name]
set out [open $out_name w]

# slice: mean register clock and insertion
if {$level eq "slice"} {
  foreach master $sram_masters {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
  }
  read_verilog $slice_dir/6_final.v
  link_design fidx_slice
  read_spef $slice_dir/6_final.spef
  set sdc_mode func
  set clock_tree_built 1
  read_sdc constraints/fidx_slice.sdc
  set arrivals {}
  set earliest inf
  set latest -inf
  foreach pin [all_registers -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    lappend arrivals $arrival
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  puts $out [format "slice %s registers %d mean %.1f earliest %.1f latest %.1f" \
    $corner [llength $arrivals] [average $arrivals] $earliest $latest]
  close $out
  exit 0
}

# top: figures at the slice pins
read_liberty $slice_dir/views/fidx_slice_$corner.lib
read_verilog $top_dir/6_final.v
link_design fidx
if {![file isfile $top_spef]} {
  fail "no parasitics at $top_spef"
}
read_spef $top_spef
set sdc_mode func
set clock_tree_built 1
read_sdc constraints/fidx.sdc

set top_arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  if {[string match u_slice_* [get_full_name $pin]]} continue
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    lappend top_arrivals $arrival
  }
}
puts $out [format "top %s core_clk registers %d mean %.1f" $corner [llength $top_arrivals] [average $top_arrivals]]

set groups {
  bc_data {bc_valid bc_kind bc_sel bc_src[*] bc_dst[*] bc_pp[*] bc_index[*] bc_tag[*] bc_offset[*]}
  control {core_rst_n dr_ready}
  scan_in {scan_en test_mode scan_in[*]}
  bc_ready {bc_ready}
  dr {dr_valid dr_data[*] dr_kind[*] dr_bank[*] dr_addr[*]}
  st {st_*}
  scan_out {scan_out[*]}
}
puts $out "group slice pins clock_early clock_late arrival_max arrival_min required_max required_min slew_max load_max"
foreach slice [get_cells -filter "ref_name == fidx_slice" *] {
  set name [get_full_name $slice]
  set clock_pin [get_pins $name/core_clk]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set clock_late [get_property $clock_pin arrival_max_rise]
  foreach {group patterns} $groups {
    set pins [get_pins [lmap pattern $patterns {format "%s/%s" $name $pattern}]]
    set arrival_max -inf
    set arrival_min inf
    set required_max inf
    set required_min -inf
    set slew_max 0
    set load_max 0
    set count 0
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      if {$late eq ""} continue
      incr count
      set late [expr {max($late, [get_property $pin arrival_max_fall])}]
      set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      set arrival_max [expr {max($arrival_max, $late)}]
      set arrival_min [expr {min($arrival_min, $early)}]
      set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 1e6} {
          set required_max [expr {min($required_max, $late + $slack)}]
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 1e6} {
          set required_min [expr {max($required_min, $early - $slack)}]
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        sta::redirect_string_begin
        report_net -digits 3 $net
        set report [sta::redirect_string_end]
        if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
          fail "no capacitance for net $net"
        }
        set load [expr {$high eq "" ? $low : $high}]
        set load_max [expr {max($load_max, $load)}]
      }
    }
    if {!$count} {
      fail "no timed pins in $name group $group"
    }
    puts $out [format "%s %s %d %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.2f" $group $name $count \
      $clock_early $clock_late $arrival_max $arrival_min $required_max $required_min $slew_max $load_max]
  }
}
close $out
puts "port budgets: written $out_name"
