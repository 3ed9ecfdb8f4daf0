set fault $::env(PLANT_FAULT)
read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc logic_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend found $inst
  }
  return $found
}

switch $fault {
  channel {
    # the north slice of the first column, 2 um further north
    set north ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fidx_slice"} continue
      if {$north eq "" || [lindex [$inst getLocation] 1] > [lindex [$north getLocation] 1] ||
          ([lindex [$inst getLocation] 1] == [lindex [$north getLocation] 1] &&
           [lindex [$inst getLocation] 0] < [lindex [$north getLocation] 0])} {
        set north $inst
      }
    }
    lassign [$north getLocation] x y
    set status [$north getPlacementStatus]
    $north setPlacementStatus PLACED
    $north setLocation $x [expr {$y + 2 * $dbu}]
    $north setPlacementStatus $status
    puts "plant: [$north getName] moved 2 um north"
  }
  hold {
    # other buffers renamed as repair_timing -hold names those that it puts
    # inside a module (u_plant/holdN), to a tenth of the cell area; a check
    # that counts only the names at the top (holdN) misses all of them
    set total 0.0
    set cells [logic_cells $block]
    foreach inst $cells {
      set master [$inst getMaster]
      set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
    }
    set renamed 0.0
    set count 0
    foreach inst $cells {
      if {$renamed > 0.1 * $total} break
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} continue
      if {[string match hold* [$inst getName]] || [string match */hold* [$inst getName]]} continue
      set name "u_plant/hold[incr count]"
      if {![$inst rename $name]} {
        puts "plant: could not rename [$inst getName] to $name"
        exit 1
      }
      set renamed [expr {$renamed + double([$master getWidth]) * [$master getHeight]}]
    }
    puts "plant: $count buffers renamed u_plant/hold1 to u_plant/hold$count"
  }
  slvt {
    # every third logic cell to its SLVT twin of the same footprint
    set count 0
    set index 0
    foreach inst [logic_cells $block] {
      if {[incr index] % 3} continue
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} continue
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr count
    }
    puts "plant: $count cells swapped to SLVT"
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(PLANT_OUT)
