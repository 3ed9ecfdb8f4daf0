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

# An element is {flop INST}, {slice INST CHAIN} or {lockup INST}. It takes the
# previous output on its scan input and passes its own output on.
proc stitch_chain {block chain elements} {
  set previous [port_net $block "scan_in\[$chain\]"]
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
      slice {
        set input [$inst findITerm "scan_in\[$index\]"]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $previous
        set previous [output_net $block [$inst findITerm "scan_out\[$index\]"] \
          "[$inst getName]_scan_out_$index"]
      }
    }
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    remove_idle_tie $tie_net
  }
  $out_port connect $previous
}

# Top flops are shared out west to east, one share to a chain, and each chain
# takes three slice chains from the column above its share. Every chain ends on
# one of the core flops nearest the scan pins at the east end of the strip, so
# that no functional path runs from a far flop to a scan output. The storage
# clock flops, which sit at the east end with the egress, open the last chain
# and end on a lockup latch, which holds their last bit for half a cycle of the
# storage clock.
proc build_scan_chains {block chain_count slice_chains column_width lockup_master} {
  set core_flops {}
  set storage_flops {}
  foreach flop [scan_flops $block] {
    switch [clock_port [$flop findITerm CLK]] {
      core_clk {lappend core_flops $flop}
      stg_clk {lappend storage_flops $flop}
      default {error "scan: [$flop getName] has no clock port"}
    }
  }

  set slice_elements {}
  foreach inst [macro_instances $block] {
    for {set index 0} {$index < $slice_chains} {incr index} {
      lappend slice_elements [list slice $inst $index]
    }
  }
  set per_chain [expr {[llength $slice_elements] / $chain_count}]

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
    set share [snake_order $share $column_width]
    set half [expr {[llength $share] / 2}]

    set elements {}
    if {$chain == $chain_count - 1 && [llength $storage_flops]} {
      set ordered [snake_order $storage_flops $column_width]
      foreach flop $ordered {
        lappend elements [list flop $flop]
      }
      set tail [lindex $ordered end]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
      $latch setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
      $latch setPlacementStatus PLACED
      lappend elements [list lockup $latch]
    }
    foreach flop [lrange $share 0 [expr {$half - 1}]] {
      lappend elements [list flop $flop]
    }
    lappend elements {*}[lrange $slice_elements [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    foreach flop [lrange $share $half end] {
      lappend elements [list flop $flop]
    }
    lappend elements [list flop [lindex $tails $chain 1]]
    stitch_chain $block $chain $elements
    lappend chains $elements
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
