source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

open_finish_stage 3_place $repair_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet core_clk]

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc place_buffer {master name x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [new_clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# a buffer in front of the given input pins, placed beside the first of them
proc delay_pins {iterms master name} {
  set input [[lindex $iterms 0] getNet]
  set box [[lindex $iterms 0] getBBox]
  set x [expr {double([$box xMin]) / $::dbu}]
  set y [expr {double([$box yMin]) / $::dbu}]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set output [place_buffer $master $name $x $y $input]
  foreach iterm $iterms {
    $iterm connect $output
  }
}

# register tree
# The slices' clock pins are taken off the clock while the tree builder runs.
# It would put them on one macro tree with the top's clock gates, cluster them
# and delay every register to the slowest of them (600 ps of insertion and
# 120 ps of skew at SS).
set slices [macro_instances $block]
foreach inst $slices {
  [$inst findITerm core_clk] disconnect
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
# The builder leaves a few leaf clusters 120 um wide, whose far registers see
# 80 ps of clock slew at TT against the 60 ps that sign-off allows.
# repair_clock_nets mends them with buffers in series on the leaf wire, and
# every register behind such a buffer is late by its delay: in run
# top_one_round, 13 of them stood on leaf nets, and the record input
# registers u_ingress/in_kind behind one came 77 ps after the port registers'
# mean at SS (port skew 77.4 ps against 41.7 ps). A leaf whose registers
# spread wider than the wire limit is therefore first split in two, along its
# longer side at the median register, with a copy of its buffer beside each
# half, so that both halves arrive together. On estimated wires at SS, the
# 341 port registers' worst offset from their mean was 73.6 ps with 8 over
# 41.7 ps (run top_one_round); one split of each wide leaf (13 leaves) gave
# 49.1 ps with 3 over and left 7 series buffers on leaf nets, and up to four
# passes (13, 7, 6 and 2 leaves) 46.4 ps with 3 over and 3 series buffers.
# The 3 left are the skid registers of g_drain_skid[4], whose clock gate
# takes its clock through three series buffers from a leaf far from it.
# The leaves of the clock gates' trees are split the same way: any clock net
# driven by a buffer of the builder whose sinks are registers or gates. In run
# release_clean_rebuild, where they were not, four gated leaves of
# u_index_fifo 50 to 58 um wide reached 73.5 ps of clock slew at TT once
# routed (limit 60 ps), and the limit is now 40 um (clock_max_wire).
set leaf_splits 0
proc split_wide_leaves {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match clkbuf_* [$leaf getName]]} continue
    set sinks {}
    set branch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          set branch 1
        }
        lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if {$branch} continue
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $limit * $dbu} continue
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set far [lrange $sinks $half end]
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set name clkbuf_split_[incr ::leaf_splits]
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    foreach {inst group} [list $copy $far $leaf $near] {
      set x [expr {round(([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]) / double([llength $group]))}]
      set y [expr {round(([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]) / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr split
  }
  return $split
}
# A half that is still wider is split again, four times at most.
for {set pass 1} {$pass <= 4} {incr pass} {
  set split [split_wide_leaves $block $clock_max_wire]
  puts "cts: pass $pass split $split leaf nets in two"
  if {!$split} break
}
detailed_placement

# south strip trunk
# (built after the leaf splits, so that each half of a split leaf, placed
# at its own registers, hangs on the tap nearest to it; built before them,
# in trial top_trunk_target, the halves of leaves whose registers spread
# over 100 um stayed on their first tap, whose net then spanned 134.7 um)
# The top's registers lie in the strip along the south edge and in the row
# channel between the slice rows. The builder's tree alternates its splits
# between the two directions, so in the strip, 30 um deep and the whole width
# long, its second split stacks two branch buffers on top of each other, and
# each of its four branch buffers drives leaves up to 125 um away along the
# strip. repair_clock_nets then puts buffers in series on those wires, and a
# leaf behind them is late by their delay: in run release_clean_rebuild the
# leaves behind two of them held input registers 62.3 ps after the mean
# register arrival at SS on estimated wires (46 of 334 port registers over
# 41.7 ps), and 76.1 ps once routed. The leaves and other sinks in the strip
# are therefore taken off the builder's tree and hung on a binary tree of its
# own that splits along the strip only, with every branch of a level the same
# length, from a root beside the builder's; the builder's tree keeps the row
# channel. Branch wires longer than register_trunk_wire get repeaters at even
# spacing, the same on both sides. In a trial of this stage alone on that
# run's placement (trial top_strip_trunk), the worst port register came 7.3 ps
# after the mean at SS, none over, with core_clk skew 56.9 ps and register
# clock slew 52.6 ps at TT, all on estimated wires.
set trunk_root [$block findInst clkbuf_0_core_clk_regs]
if {$trunk_root eq "NULL"} {
  error "cts: no clkbuf_0_core_clk_regs, the root of the builder's register tree"
}
set trunk_source [[$trunk_root findITerm A] getNet]
set upper {}
set south_sinks {}
set frontier [list [[$trunk_root findITerm Y] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![string match clkbuf_leaf_* [$inst getName]] \
      && ![string match clkbuf_split_* [$inst getName]]} {
      lappend upper $inst
      lappend frontier [[$inst findITerm Y] getNet]
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $strip_depth * $dbu} {
      lappend south_sinks [list $iterm $x $y]
    }
  }
}
foreach sink $south_sinks {
  [lindex $sink 0] disconnect
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst $upper {
    if {[info exists pruned($inst)]} continue
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} continue
    set pruned($inst) 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
set xs [lmap sink $south_sinks {lindex $sink 1}]
set low [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}]
set high [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}]
set trunk_y [expr {double([tcl::mathop::+ {*}[lmap sink $south_sinks {lindex $sink 2}]]) / [llength $south_sinks] / $dbu}]
set trunk_levels [expr {max(1, int(ceil(log(($high - $low) / $register_tap_width) / log(2))))}]
set taps [expr {1 << $trunk_levels}]
set tap_width [expr {($high - $low) / $taps}]
puts [format "cts: %d sinks of the register tree in the south strip, %.1f to %.1f um, on %d taps; %d of the builder's buffers removed" \
  [llength $south_sinks] $low $high $taps [array size pruned]]

proc trunk_branch {input x0 x1 level index} {
  set x [expr {($x0 + $x1) / 2.0}]
  set name clock_register_trunk_${level}_$index
  set net [place_buffer $::register_trunk_buffer $name $x $::trunk_y $input]
  if {$level == $::trunk_levels} {
    set ::tap_net($index) $net
    return
  }
  foreach {a b half} [list $x0 $x 0 $x $x1 1] {
    set child_x [expr {($a + $b) / 2.0}]
    set feed $net
    set hops [expr {int(ceil(abs($child_x - $x) / $::register_trunk_wire)) - 1}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set feed [place_buffer $::register_trunk_buffer ${name}_${half}_r$hop \
        [expr {$x + ($child_x - $x) * $hop / ($hops + 1)}] $::trunk_y $feed]
    }
    trunk_branch $feed $a $b [expr {$level + 1}] [expr {2 * $index + $half}]
  }
}
trunk_branch $trunk_source $low $high 0 0
foreach sink $south_sinks {
  lassign $sink iterm x
  set index [expr {min($taps - 1, int((double($x) / $dbu - $low) / $tap_width))}]
  $iterm connect $tap_net($index)
}
detailed_placement

# The builder balanced its register tree against the clock gates' tree by
# delay buffers in front of the register tree's root. The trunk, deeper than
# the branches it replaces, is brought back to the mean register arrival by
# taking its clock further up that chain, or delayed if it comes early. It
# is aimed register_trunk_target from the mean, since its routed wires are
# slower than their estimate: in run release_clean_rebuild's second top the
# trunk came 0.6 ps after the mean here and 19.4 ps after at SS once routed,
# where the other registers moved 2.7 ps earlier. Its west branch had 31.9 ps
# more delay from the trunk's root to a leaf than estimated, its east branch
# 9.7 ps, the most of it on the 42 um branches of the second level, whose
# routed clock slew was 47.4 ps against 26.9 ps estimated.
set clock_tree_built 1
read_sdc $sdc_file
source flow/fidx/clock_balance.tcl
proc trunk_offset {root} {
  set below {}
  set frontier [list [[$root findITerm Y] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } else {
        dict set below [$inst getName] 1
      }
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner $::repair_corners {
    set all {}
    set trunk {}
    foreach pin [register_clock_pins core_clk] {
      set latency [pin_latency $pin $corner]
      lappend all $latency
      if {[dict exists $below [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend trunk $latency
      }
    }
    lappend offsets [expr {[tcl::mathop::+ {*}$trunk] / [llength $trunk] - [tcl::mathop::+ {*}$all] / [llength $all]}]
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}
set trunk_top [$block findInst clock_register_trunk_0_0]
set trunk_input [$trunk_top findITerm A]
set offset [trunk_offset $trunk_top]
for {set step 0} {$step < $balance_steps} {incr step} {
  if {$offset - $register_trunk_target > $balance_tolerance} {
    set previous [$trunk_input getNet]
    set driver [$previous getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    $trunk_input disconnect
    $trunk_input connect [[[$driver getInst] findITerm A] getNet]
    set now [trunk_offset $trunk_top]
    puts [format "cts: trunk from %+.1f to %+.1f ps, clocked before %s" $offset $now [[$driver getInst] getName]]
    if {abs($now - $register_trunk_target) >= abs($offset - $register_trunk_target)} {
      $trunk_input disconnect
      $trunk_input connect $previous
      break
    }
    set offset $now
  } elseif {$offset - $register_trunk_target < -$balance_tolerance} {
    delay_pins [list $trunk_input] $balance_buffer clock_register_trunk_delay_$step
    set offset [trunk_offset $trunk_top]
    puts [format "cts: trunk delayed to %+.1f ps" $offset]
  } else {
    break
  }
}
puts [format "cts: trunk %+.1f ps from the mean register arrival, aimed at %+.1f" $offset $register_trunk_target]
detailed_placement

# repair_clock_nets buffers a clock wire longer than its limit in series, and
# every register behind such a buffer is late by its delay. At 50 um, in run
# top_rehang_gates, it put max_length29835 and max_length29836 in series on a
# branch net of the register tree, and the port registers behind them,
# u_ingress/in_data[251] and [31x..32x], came up to 52.1 ps after the port
# registers' mean at SS (limit 41.7 ps). A clock tree stage on that run's
# 3_place with 80 um read the worst port register 31.6 ps from the mean, none
# over, and the register clock slew at 52.1 ps at TT (limit 60 ps), both on
# estimated wires; the leaf splits above keep their own limit.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_repair_wire

# clock gates
# The builder hangs each gate's branch below a leaf of the register tree, so
# the gated broadcast registers came 76 ps after the mean of the registers at
# SS, where a register on a port path may stray 41.7 ps. A gate whose
# registers are late by more than the tolerance takes its clock from one
# buffer further up the tree, for as long as that brings them nearer the mean.
set clock_tree_built 1
read_sdc $sdc_file
source flow/fidx/clock_balance.tcl

proc clock_gate_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

proc group_offsets {groups} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner $::repair_corners {
    set all [lmap pin [register_clock_pins core_clk] {pin_latency $pin $corner}]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict for {name pins} $groups {
      set group [lmap pin $pins {pin_latency $pin $corner}]
      dict lappend offsets $name [expr {[tcl::mathop::+ {*}$group] / [llength $group] - $mean}]
    }
  }
  return [dict map {name values} $offsets {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Moving a lone late register the same way left long clock wires and 108 ps
# of clock slew at TT, so only gates move.
set groups {}
set clock_pins {}
foreach pin [register_clock_pins core_clk] {
  set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
  if {$gate ne ""} {
    dict lappend groups [$gate getName] $pin
    dict set clock_pins [$gate getName] [$gate findITerm CLK]
  }
}

set offsets [group_offsets $groups]
for {set step 0} {$step < $balance_steps} {incr step} {
  set moved {}
  dict for {name offset} $offsets {
    if {$offset <= $balance_tolerance} continue
    set clock_pin [dict get $clock_pins $name]
    set driver ""
    foreach candidate [[$clock_pin getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set previous [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[[$driver getInst] findITerm A] getNet]
    dict set moved $name [list $previous $offset]
  }
  if {![dict size $moved]} break
  set offsets [group_offsets $groups]
  dict for {name entry} $moved {
    lassign $entry previous offset
    set now [dict get $offsets $name]
    puts [format "clock gates: %s from %+.1f to %+.1f ps" $name $offset $now]
    if {abs($now) > abs($offset)} {
      set clock_pin [dict get $clock_pins $name]
      $clock_pin disconnect
      $clock_pin connect $previous
      dict set offsets $name -inf
    }
  }
}

# A gate that is still late takes its clock from whichever of the nearest
# buffers of the register tree brings its registers nearest the mean. Moving
# up the tree fails where the gate's clock came through buffers that
# repair_clock_nets put in series on a long wire from a far leaf: in run
# top_split_leaves the skid registers of g_drain_skid[4] stayed 46.4 ps after
# the port registers' mean, three over 41.7 ps, behind three such buffers.
# In a diagnostic session on that database, the gate's group went from +65.2
# and +55.9 ps (SS, FF) to +6.6 and +0.6 ps on a tree buffer 13.6 um away.
# Buffers that then drive nothing are removed, up to the tree's own.
proc below_clock_gate {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 1
}

proc remove_dead_clock_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc tree_buffers {block} {
  set buffers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [below_clock_gate $inst]} continue
    lappend buffers $inst
  }
  return $buffers
}

set offsets [group_offsets $groups]
dict for {name offset} $offsets {
  if {$offset <= $balance_tolerance} continue
  set tree_buffers [tree_buffers $block]
  set clock_pin [dict get $clock_pins $name]
  lassign [[$clock_pin getInst] getLocation] gate_x gate_y
  set nearest [lsort -integer -index 0 [lmap inst $tree_buffers {
    lassign [$inst getLocation] x y
    list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $inst
  }]]
  set previous [$clock_pin getNet]
  set best [list $offset $previous]
  foreach candidate [lrange $nearest 0 [expr {$gate_rehang_candidates - 1}]] {
    set net [[[lindex $candidate 1] findITerm Y] getNet]
    if {$net eq $previous} continue
    $clock_pin disconnect
    $clock_pin connect $net
    set now [dict get [group_offsets [dict create $name [dict get $groups $name]]] $name]
    if {abs($now) < abs([lindex $best 0])} {
      set best [list $now $net]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  if {[lindex $best 1] ne $previous} {
    set removed [remove_dead_clock_buffers $previous]
    puts [format "clock gates: %s from %+.1f to %+.1f ps on %s, %d buffers removed" \
      $name $offset [lindex $best 0] [[lindex $best 1] getName] $removed]
  } else {
    puts [format "clock gates: %s left at %+.1f ps" $name $offset]
  }
}
detailed_placement

# long clock nets
# repair_clock_nets leaves some clock nets longer than its limit behind a
# small buffer: in run release_clean_rebuild's second top the clock pin of
# u_broadcast/g_column[0].u_gate/u_icg, 132 um from its BUFx6f driver,
# read 130.7 ps at SS once routed (limit 120 ps), and leaves of the gates'
# trees spread over 107 to 114 um. The driver of every clock net longer than
# clock_repair_wire (half-perimeter) is made the root buffer's master.
set strengthened 0
set root_master [[ord::get_db] findMaster $clock_root_buffer]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || $master eq $clock_root_buffer} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $clock_repair_wire * $dbu} continue
  if {![$inst swapMaster $root_master]} {
    error "cts: [$inst getName] refuses $clock_root_buffer"
  }
  incr strengthened
}
puts "cts: $strengthened drivers of clock nets longer than $clock_repair_wire um made $clock_root_buffer"
detailed_placement

set register_roots [lmap iterm [$clock_net getITerms] {expr {$iterm}}]

# slice trunk
# A root buffer at the clock pin drives a column buffer under the middle
# column's pins and a chain of repeaters along the north side of the strip to
# each outer column, one every 52 um, since a single wire of 160 um there
# reached 340 ps of slew once extracted. Each column buffer drives a bend
# buffer and a leaf buffer for each of its two slices, the north ones in the
# row channel, 112 um of wire further out. The balance below then delays the
# early slices by buffers in front of their bends, while every slice pin is
# driven from a leaf right beside it.
set pin_box [lindex [[$block findBTerm core_clk] getBPins] 0]
set root_x [expr {double([[$pin_box getBBox] xMin]) / $dbu}]
set trunk [place_buffer $slice_root_buffer clock_slice_root $root_x $slice_root_y $clock_net]
foreach inst $slices {
  regexp {_([0-9]+)$} [$inst getName] -> number
  set pin [$inst findITerm core_clk]
  set x [expr {double([[$pin getBBox] xMin]) / $dbu}]
  set y [expr {double([[$pin getBBox] yMin]) / $dbu}]
  set leaf_y [expr {$y - $slice_halo - $slice_leaf_gap}]
  set column [expr {$number / 2}]
  if {$number % 2 == 0} {
    set feed $trunk
    set hops [expr {int(ceil(abs($x - $root_x) / $slice_repeater_spacing)) - 1}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set hop_x [expr {$root_x + ($x - $root_x) * $hop / ($hops + 1)}]
      set feed [place_buffer $slice_repeater_buffer clock_slice_repeater_${column}_$hop \
        $hop_x $slice_column_y $feed]
    }
    set column_net($column) [place_buffer $slice_column_buffer clock_slice_column_$column \
      $x $slice_column_y $feed]
  }
  set bend [place_buffer $slice_bend_buffer clock_slice_bend_$number $x $leaf_y $column_net($column)]
  $pin connect [place_buffer $slice_leaf_buffer clock_slice_leaf_$number $x $leaf_y $bend]
}
detailed_placement

# balance
# The slice registers are clocked at the arrival on the slice pin plus the
# slice's own insertion delay from its view. The slices are first brought
# level with the latest of them as first measured, by delay in front of their
# bends, and then
# the register tree or the slice trunk is delayed as a whole until the slices
# meet the mean of the top's core_clk registers. The balance is struck at the
# fast corner, where hold is repaired. The top's tree slows down more than the
# slice trunk and the slice's own tree towards the slow corner, which leaves
# the slices early there, to the benefit of the slice outputs, the longest
# paths of the top.
set clock_tree_built 1
read_sdc $sdc_file
source flow/fidx/clock_balance.tcl
set insertion {}
foreach corner $balance_corners {
  dict set insertion $corner [slice_insertion [lindex [corner_libraries $corner] end]]
}

proc mean_offsets {slices insertion} {
  set sums [dict create]
  foreach inst $slices {
    dict set sums $inst 0.0
  }
  dict for {corner tree} $insertion {
    lassign [clock_offsets $slices $tree $corner] register_mean offsets
    dict for {inst offset} $offsets {
      dict set sums $inst [expr {[dict get $sums $inst] + $offset / [dict size $insertion]}]
    }
  }
  return $sums
}

estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[dict values [mean_offsets $slices $insertion]]]
for {set step 0} {$step < $balance_steps} {incr step} {
  estimate_parasitics -placement
  set offsets [mean_offsets $slices $insertion]
  set moved 0
  dict for {inst offset} $offsets {
    if {$latest - $offset > $balance_tolerance} {
      set bend_input [[$block findInst [regsub {u_slice_} [$inst getName] clock_slice_bend_]] findITerm A]
      delay_pins [list $bend_input] $balance_buffer clock_slice_delay_[$inst getName]_$step
      incr moved
    }
  }
  puts "balance: [lmap offset [dict values $offsets] {format %+.1f $offset}] ps, $moved delayed"
  if {!$moved} break
}
set slice_root_input [[$block findInst clock_slice_root] findITerm A]
for {set step 0} {$step < $balance_steps} {incr step} {
  estimate_parasitics -placement
  set offsets [mean_offsets $slices $insertion]
  set slice_mean [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [llength $slices]}]
  puts [format "balance: slices %+.1f ps from the registers on average" $slice_mean]
  if {$slice_mean > $balance_tolerance} {
    delay_pins $register_roots $balance_buffer clock_register_delay_$step
  } elseif {$slice_mean < -$balance_tolerance} {
    delay_pins [list $slice_root_input] $balance_buffer clock_slice_trunk_delay_$step
  } else {
    break
  }
}
detailed_placement

# port budgets against the mean register arrival
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 1
report_wns
report_worst_slack -min

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement

close_finish_stage 4_cts
estimate_parasitics -placement
report_finish_stage 4_cts
