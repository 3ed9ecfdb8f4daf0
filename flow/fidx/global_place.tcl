source flow/fidx/settings.tcl
source flow/common/load.tcl

open_stage 2_5_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# north copies of the column registers
# Each column's second register set drives only the north slice, so it is
# fenced into the row channel under that slice's pins, and its wire to the
# strip lies ahead of the register, where a whole cycle covers it. The fence
# leaves a tenth of the channel free at each end for buffers.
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
    if {[regexp "^u_broadcast/g_column\\\[$column\\\]\\.(north_|u_gate_north)" $name]} {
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
# fenced into the strip under the column, so that the wire from a north slice
# lies ahead of them and each gated branch stays compact. Placed freely, some
# sat in the row channel and some in the strip, and one branch of the tree
# reached 126 ps after the mean at FF.
set core_box [$block getCoreArea]
for {set column 0} {$column < 3} {incr column} {
  set south_box [[$block findInst u_slice_[expr {2 * $column}]] getBBox]
  set region [odb::dbRegion_create $block drain_skid_$column]
  lappend regions $region
  odb::dbBox_create $region [$south_box xMin] [$core_box yMin] [$south_box xMax] [expr {[$south_box yMin] - $halo}]
  set group [odb::dbGroup_create $region drain_skid_$column]
  lappend groups $group
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_drain_skid\[([0-9])\]\.u_drain_skid/} $name -> slice] && $slice / 2 == $column} {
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
