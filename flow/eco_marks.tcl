# Boxes of the new cells of the functional ECO in um, one a line, for flow/layout_picture.py
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells [open $::env(ECO_CELLS)]
set out [open $::env(ECO_MARKS) w]
foreach name [split [string trim [read $cells]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 995 "No new cell $name in $::env(ECO_INPUT)"
  }
  set box [$inst getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $cells
close $out
