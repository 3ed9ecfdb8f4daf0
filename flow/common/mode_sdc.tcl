# VIEW_SETTINGS names the level's settings, VIEW_DB the database, VIEW_DIR the
# folder with the parasitics of each corner, VIEW_SDC the SDC, VIEW_MODE the
# mode and VIEW_SLICE_LIB, at the top, the slice's SS view
set level_dir [file dirname $::env(VIEW_SETTINGS)]
source $::env(VIEW_SETTINGS)
source $level_dir/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
if {[info exists ::env(VIEW_SLICE_LIB)]} {
  set ::env(ADDITIONAL_LIBS) $::env(VIEW_SLICE_LIB)
  source $level_dir/corners.tcl
}

# all corners at once
# The port budgets count from the register nearest the mean clock arrival at
# every corner loaded, so the written reference pin holds at each of them.
set corners {ss tt ff}
read_corner_libraries $corners
read_db $::env(VIEW_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_DIR)/${design}_$corner.spef
}

set clock_tree_built 1
set sdc_mode $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)

# write_sdc gives no units, so they are put back ahead of the first command
set written $::env(VIEW_DIR)/${design}_$sdc_mode.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
set stream [open $written w]
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $text
close $stream
