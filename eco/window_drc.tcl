# The detailed router's own checker in windows, in a session of its own.
# drt::check_drc loads the block at its first call and keeps it, so a later
# call in the same session does not see wires changed in between (a trial
# on a small routed block: a patch made after the first call left its marker
# in the second call's report, and a new session reported none). The ECO
# therefore writes the database and reads each window's markers from here.
# WINDOW_DB: the database; WINDOW_LIST: lines of "name x1 y1 x2 y2" in
# database units; WINDOW_DIR: a folder for one report a window, name.rpt.
foreach name {WINDOW_DB WINDOW_LIST WINDOW_DIR} {
  if {![info exists ::env($name)]} {
    error "window_drc: $name is not set"
  }
}
read_db $::env(WINDOW_DB)
file mkdir $::env(WINDOW_DIR)
set stream [open $::env(WINDOW_LIST)]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set count 0
foreach line $lines {
  if {[llength $line] != 5} {
    error "window_drc: unparsed window line: $line"
  }
  lassign $line name x1 y1 x2 y2
  set report [file join $::env(WINDOW_DIR) $name.rpt]
  file delete $report
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
  # the checker writes an empty report where it finds nothing
  if {![file exists $report]} {
    error "window_drc: the checker wrote no report for window $name"
  }
  incr count
}
puts "window_drc: $count windows checked"
