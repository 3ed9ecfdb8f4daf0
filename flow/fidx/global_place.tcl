source flow/fidx/settings.tcl
source flow/common/load.tcl

open_stage 2_5_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# north copies of the column registers
# Each column's second register set drives only the north slice, so its gated
# registers are fenced into the row channel under that slice's pins, and their
# wire to the strip lies ahead of them, where a whole cycle covers it. The
# fence leaves a tenth of the channel free at each end for buffers. The copy's
# valid and select flops run on the ungated clock, which reached them in the
# channel 106 ps after the mean, so they stay in the strip with the skid
# buffers below.
set halo [expr {round($slice_halo * $dbu)}]
set regions {}
set groups {}
for {set column 0} {$column < 3} {incr column} {
  set south_box [[$block findInst u_slice_[expr {2 * $column}]] getBBox]
  set north_box [[$block findInst u_slice_[expr {2 * $column + 1}]] getBBox]
  set margin [expr {([$north_box xMax] - [$north_box xMin]) / 10}]
  set region [odb::dbRegion_create $block north_copy_$column]
  lappend regions $region
  odb::dbBox_create $region [expr {[$north_box xMin] + $margin}] [expr {[$south_box yMax] + $halo}] \
    [expr {[$north_box xMax] - $margin}] [expr {[$north_box yMin] - $halo}]
  set group [odb::dbGroup_create $region north_copy_$column]
  lappend groups $group
  set members 0
  foreach inst [$block getInsts] {
    # the database escapes the brackets of generate blocks
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^u_broadcast/g_column\\\[$column\\\]\\.(north_(src|dst|pp|index|tag|offset|marker)|u_gate_north)" $name]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "global place: no north copy in column $column"
  }
  puts "global place: $members cells of column $column in the row channel"
}

# drain skid buffers
# The skid registers of both slices of a column and their clock gates are
# fenced into the top of the strip under the column, so that the wire from a
# north slice lies ahead of them and each gated branch stays compact. A fence
# over the whole depth of the strip left the placer diverging (GPL-0305). Placed freely, some
# sat in the row channel and some in the strip, and one branch of the tree
# reached 126 ps after the mean at FF.
for {set column 0} {$column < 3} {incr column} {
  set south_box [[$block findInst u_slice_[expr {2 * $column}]] getBBox]
  set region [odb::dbRegion_create $block drain_skid_$column]
  lappend regions $region
  set margin [expr {([$south_box xMax] - [$south_box xMin]) / 10}]
  set top_edge [expr {[$south_box yMin] - $halo}]
  odb::dbBox_create $region [expr {[$south_box xMin] + $margin}] [expr {$top_edge - round($skid_fence_depth * $dbu)}] \
    [expr {[$south_box xMax] - $margin}] $top_edge
  set group [odb::dbGroup_create $region drain_skid_$column]
  lappend groups $group
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {([regexp {^g_drain_skid\[([0-9])\]\.u_drain_skid/} $name -> slice] && $slice / 2 == $column)
        || [regexp "^u_broadcast/g_column\\\[$column\\\]\\.north_(valid|sel)" $name]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "global place: no skid buffer in column $column"
  }
  puts "global place: $members cells of the skid buffers of column $column in the strip"
}

global_placement -timing_driven -density $place_density

# The fences go once the cells are placed, since check_placement fails on a
# database with groups (a vector range error), and legalization then keeps
# the copies where they are.
foreach group $groups {
  odb::dbGroup_destroy $group
}
foreach region $regions {
  odb::dbRegion_destroy $region
}

close_stage 3_1_global_place
