# the clock port that a register's clock pin hangs from, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# west to east in columns, walked up and down in turn
proc snake_order {flops column_width} {
  if {![llength $flops]} {
    return {}
  }
  set block [ord::get_db_block]
  set step [expr {$column_width * [$block getDbUnitsPerMicron]}]
  set placed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set column [expr {int($x / $step)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend placed [list $column $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# the loads of a net, seen through the buffers that placement put on it
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[net_loads [iterm_net $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# the slice chains that the RTL strings from scan_in[k] to scan_out[k]
proc slice_chain {block chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [port_net $block "scan_in\[$chain\]"]
  set elements {}
  while {1} {
    set loads [net_loads $net]
    if {$loads eq [list $out_port]} break
    if {[llength $loads] != 1 || ![string match *dbITerm [lindex $loads 0]]} {
      error "scan: chain $chain does not run through the slices to scan_out\[$chain\]"
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || ![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
      error "scan: chain $chain reaches [$inst getName] instead of a slice scan input"
    }
    lappend elements [list slice $inst $index]
    set net [iterm_net $inst "scan_out\[$index\]"]
    if {$net eq "NULL"} {
      error "scan: [$inst getName]/scan_out\[$index\] is open"
    }
  }
  return $elements
}

# An element is {flop INST}, {slice INST CHAIN} or {lockup INST}. The slice
# chains are wired in the RTL, and the top's own elements follow the last one,
# whose buffers to the scan output go.
proc stitch_chain {block chain last_slice elements} {
  lassign $last_slice kind slice index
  set previous [iterm_net $slice "scan_out\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$out_port getNet]
  $out_port disconnect
  while {$net ne $previous} {
    set driver [[$net getFirstOutput] getInst]
    set input [iterm_net $driver A]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  if {[$previous getName] eq "scan_out\[$chain\]"} {
    $previous rename "slice_scan_out_$chain"
  }
  foreach element $elements {
    lassign $element kind inst index
    switch $kind {
      flop {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
      }
      lockup {
        [$inst findITerm D] connect $previous
        set previous [output_net $block [$inst findITerm Q] "[$inst getName]_q"]
      }
    }
  }
  $out_port connect $previous
}

# Top flops are shared out west to east, one share to a chain, each behind
# the chain's three slice chains, which lie in the column above its share.
# Every chain but the last ends on one of the core flops nearest the scan
# pins at the east end of the strip, so that no functional path runs from a
# far flop to a scan output. The last one then passes through a lockup latch
# on the core clock into the storage clock flops, which sit at the east end
# with the egress, and ends on them.
proc build_scan_chains {block chain_count column_width lockup_master} {
  set core_flops {}
  set storage_flops {}
  foreach flop [scan_flops $block] {
    switch [clock_port [$flop findITerm CLK]] {
      core_clk {lappend core_flops $flop}
      stg_clk {lappend storage_flops $flop}
      default {error "scan: [$flop getName] has no clock port"}
    }
  }

  set sorted {}
  foreach flop $core_flops {
    lappend sorted [list [lindex [inst_center $flop] 0] $flop]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set tails [lrange $sorted end-[expr {$chain_count - 1}] end]
  set sorted [lrange $sorted 0 end-$chain_count]
  set total [llength $sorted]

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set share {}
    foreach entry [lrange $sorted $first $last] {
      lappend share [lindex $entry 1]
    }
    set slices [slice_chain $block $chain]

    set elements {}
    foreach flop [snake_order $share $column_width] {
      lappend elements [list flop $flop]
    }
    set tail [lindex $tails $chain 1]
    lappend elements [list flop $tail]
    if {$chain == $chain_count - 1 && [llength $storage_flops]} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
      $latch setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
      $latch setPlacementStatus PLACED
      lappend elements [list lockup $latch]
      foreach flop [snake_order $storage_flops $column_width] {
        lappend elements [list flop $flop]
      }
    }
    stitch_chain $block $chain [lindex $slices end] $elements
    lappend chains [concat $slices $elements]
  }
  return $chains
}

proc write_chain_list {chains file_name} {
  set out [open $file_name w]
  set chain 0
  foreach elements $chains {
    set counts [dict create flop 0 slice 0 lockup 0]
    foreach element $elements {
      dict incr counts [lindex $element 0]
    }
    puts $out "chain $chain flops [dict get $counts flop] slice_chains [dict get $counts slice] lockups [dict get $counts lockup]"
    foreach element $elements {
      lassign $element kind inst index
      puts $out "  $kind [$inst getName] $index"
    }
    incr chain
  }
  close $out
}
