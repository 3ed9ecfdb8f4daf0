# one clock net of the database changed: its non-default rule taken off or
# given (ALTER=rule), or its wire destroyed (ALTER=wire)
read_db $::env(ALTER_DB)
set block [ord::get_db_block]
set altered ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  if {$::env(ALTER) eq "rule"} {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    } elseif {[llength [$block getNonDefaultRules]]} {
      $net setNonDefaultRule [lindex [$block getNonDefaultRules] 0]
    } else {
      continue
    }
  } else {
    odb::dbWire_destroy [$net getWire]
  }
  set altered [$net getName]
  break
}
if {$altered eq ""} {
  error "alter: no clock net to change"
}
puts "alter: $::env(ALTER) of $altered"
write_db $::env(ALTER_OUT)
