source flow/fidx_slice/settings.tcl
source flow/common/load.tcl

open_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells within two nets of a macro, over nets of a few pins only, so that the
# shared address and clock nets don't count
proc neighbour_cells {inst} {
  set cells {}
  set frontier [list $inst]
  foreach step {1 2} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![[$neighbour getMaster] isBlock] && ![dict exists $cells [$neighbour getName]]} {
            dict set cells [$neighbour getName] 1
            lappend next $neighbour
          }
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# pairs
# The two copies of a bank or of the flow table meet at the same cells (the
# selects of the drain's read data and of the write address and mask), so
# macros are paired by the cells they share, and each pair faces one channel.
proc pair_by_shared_cells {insts} {
  set pairs {}
  while {[llength $insts] > 1} {
    set first [lindex $insts 0]
    set first_cells [neighbour_cells $first]
    set best ""
    set best_shared -1
    foreach other [lrange $insts 1 end] {
      set shared 0
      dict for {cell unused} [neighbour_cells $other] {
        if {[dict exists $first_cells $cell]} {
          incr shared
        }
      }
      if {$shared > $best_shared} {
        set best $other
        set best_shared $shared
      }
    }
    lappend pairs [list $first $best]
    puts "macros: [$first getName] pairs with [$best getName] ($best_shared shared cells)"
    set insts [lsearch -all -inline -not -exact [lrange $insts 1 end] $best]
  }
  if {[llength $insts]} {
    error "macros: [[lindex $insts 0] getName] has no partner"
  }
  return $pairs
}

set banks {}
set tables {}
foreach inst [macro_instances $block] {
  switch [[$inst getMaster] getName] \
    $bank_macro {lappend banks $inst} \
    $table_macro {lappend tables $inst} \
    default {error "macros: unexpected macro [$inst getName]"}
}
set bank_pairs [pair_by_shared_cells $banks]
set table_pairs [pair_by_shared_cells $tables]

# macro row
# Each pair is placed as MY then R0, so that both pin edges face the channel
# between them, and the pairs stand back to back along the north edge.
set core [$block getCoreArea]
set placed_pairs {}
set x [expr {double([$core xMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
foreach kind $macro_row_order {
  if {$kind eq "bank"} {
    set pair [lindex $bank_pairs 0]
    set bank_pairs [lrange $bank_pairs 1 end]
  } else {
    set pair [lindex $table_pairs 0]
    set table_pairs [lrange $table_pairs 1 end]
  }
  lassign $pair west east
  lappend placed_pairs $pair
  set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$west getMaster] getHeight]) / $dbu}]
  set y [expr {$top - $height}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $width + $channel_width}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $width}]
}
if {[llength $bank_pairs] || [llength $table_pairs]} {
  error "macros: macro row order leaves pairs unplaced"
}

# keep-outs
# Hard blockages over each macro's halo and over every channel keep the global
# placer out of them too. The rows under them are cut with the taps.
set halo [expr {int(round($macro_halo * $dbu))}]
foreach inst [macro_instances $block] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {[$box yMin] - $halo}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [$core yMax]
}
foreach pair $placed_pairs {
  lassign $pair west east
  odb::dbBlockage_create $block [[$west getBBox] xMax] [[$west getBBox] yMin] \
    [[$east getBBox] xMin] [$core yMax]
}

foreach inst [macro_instances $block] {
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

close_stage 2_2_macros
