# CHECK_DB names the database, FLOW_SETTINGS the level's settings, CHECK_MODE the SDC mode
# and CHECK_SDC, if set, another SDC in place of the level's own
source $::env(FLOW_SETTINGS)
source flow/common/load.tcl
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc microns {dbu value} {
  return [format %.3f [expr {double($value) / $dbu}]]
}

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# OpenSTA only warns about a pattern that matches nothing, and a list of
# patterns passes as long as one of them matches, so each is tried alone.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sta::COMMAND {*}$args]
    if {[lsearch -exact $args -quiet] >= 0 || [lsearch -glob $args -of*] >= 0 ||
        [lsearch -exact $args -filter] >= 0} {
      return $found
    }
    set flags {}
    set patterns {}
    foreach arg $args {
      if {[string match -* $arg]} {
        lappend flags $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    foreach pattern $patterns {
      if {![llength [::sta::COMMAND -quiet {*}$flags $pattern]]} {
        fail "sdc: COMMAND $pattern matches nothing"
      }
    }
    return $found
  }]
}
set ::sdc_mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_file}]
if {[catch {read_sdc $sdc} message]} {
  fail "sdc: $sdc does not read in mode $::sdc_mode: $message"
}

# unconstrained endpoints, unclocked registers and loops
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift mode the gated registers read as unconstrained although
# sign-off times them. Endpoints are therefore judged in the other modes.
set options {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay}
if {$::sdc_mode ne "shift"} {
  lappend options -unconstrained_endpoints
}
sta::redirect_string_begin
set clean [check_setup -verbose {*}$options]
set findings [sta::redirect_string_end]
if {!$clean} {
  puts $findings
  fail "sdc: check_setup finds unconstrained or unclocked logic in mode $::sdc_mode"
}

# ports without a setup budget
# check_setup counts a port with only a hold budget as constrained, so every
# port that isn't a clock or held constant must start or end a setup path. In
# shift mode the gated registers are unclocked, as above.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set loose {}
foreach port [expr {$::sdc_mode eq "shift" ? {} : [get_ports *]}] {
  set name [get_full_name $port]
  if {$name in $sources || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max]
  } else {
    set paths [find_timing_paths -to $port -path_delay max]
  }
  if {![llength $paths]} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  puts "  [lrange $loose 0 9]"
  fail "sdc: [llength $loose] ports have no setup path in mode $::sdc_mode"
}

# macros inside the core, on the manufacturing grid and apart
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros [macro_instances $block]
set tracks {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro: $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name at ([microns $dbu [$box xMin]], [microns $dbu [$box yMin]]) leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro: $name origin ([microns $dbu $x], [microns $dbu $y]) is off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set axis y
      set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set axis x
      set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![dict exists $tracks [$layer getName] $axis]} {
      set track_grid [$block findTrackGrid $layer]
      set positions {}
      if {$track_grid ne "NULL"} {
        foreach position [expr {$axis eq "y" ? [$track_grid getGridY] : [$track_grid getGridX]}] {
          dict set positions $position 1
        }
      }
      dict set tracks [$layer getName] $axis $positions
    }
    if {![dict exists [dict get $tracks [$layer getName] $axis] $center]} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "macro: $name has $off_track pins off the routing tracks"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
        [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "macro: [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {[incr unconnected] <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net of its kind"
      }
    }
  }
}
if {$unconnected} {
  fail "supply: $unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply: $net grid: $message"
  }
}

if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures in $::env(CHECK_DB), mode $::sdc_mode"
  exit 1
}
puts "check_flow: $::env(CHECK_DB) passes in mode $::sdc_mode"
