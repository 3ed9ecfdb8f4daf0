read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]

proc shape {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "design [$block getName]"
shape $out die [$block getDieArea]
shape $out core [$block getCoreArea]

# A hardened block whose own shapes are drawn is written as an instance, with
# the transform that places its master.
set drawn_masters {}
if {[info exists ::env(PICTURE_BLOCK_SHAPES)]} {
  set stream [open $::env(PICTURE_BLOCK_SHAPES)]
  lappend drawn_masters [lindex [gets $stream] 1]
  close $stream
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master getName] in $drawn_masters} {
    set transform [$inst getTransform]
    puts $out "instance [$master getName] [$transform getOrient] [$transform getOffset] [$inst getName]"
    shape $out outline [$inst getBBox]
  } elseif {[$master isBlock]} {
    shape $out macro [$inst getBBox]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    shape $out tap [$inst getBBox]
  } else {
    shape $out cell [$inst getBBox]
  }
}

# signal pins only; the supply straps and routing are left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      shape $out pin $box
    }
  }
}
close $out
