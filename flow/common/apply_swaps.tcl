# APPLY_FROM names the routed database, APPLY_SWAPS the list of instances
# and their new masters, and APPLY_TO the database to write.
read_db $::env(APPLY_FROM)
set block [ord::get_db_block]
set db [ord::get_db]

# The swaps run in a session of their own, without the resizer or the global
# router, since a swap there took every wire of the cell's nets with it.
set stream [open $::env(APPLY_SWAPS)]
set swaps [read $stream]
close $stream
set count 0
foreach entry [split $swaps "\n"] {
  if {$entry eq ""} continue
  lassign $entry name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "apply swaps: no instance $name or master $master_name"
  }
  set wired {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend wired $net
    }
  }
  if {![$inst swapMaster $master]} {
    error "apply swaps: $name refuses $master_name"
  }
  foreach net $wired {
    if {[$net getWire] eq "NULL"} {
      error "apply swaps: [$net getName] lost its wires"
    }
  }
  incr count
}
puts "apply swaps: $count cells swapped, every wire kept"
write_db $::env(APPLY_TO)
