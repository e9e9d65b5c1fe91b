# Wiring of the scratch route written into the placed ECO database: the route set's nets get
# their new wires, every other net keeps its own, and the new cells that the scratch route
# mirrored are mirrored in place. Placement, connectivity and antennas are checked and the
# result is written as DEF for the net-by-net comparison with the placed database.

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $::env(ECO_REPORT) a]

# New cells mirrored about their vertical axis in the scratch route, in place
set mirrored {R0 MY MY R0 R180 MX MX R180}
set handle [open $::env(ECO_MIRROR)]
foreach name [split [string trim [read $handle]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 984 "No instance $name to mirror"
  }
  set box [$inst getBBox]
  set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set orient [dict get $mirrored [$inst getOrient]]
  $inst setOrient $orient
  $inst setLocation [lindex $before 0] [lindex $before 1]
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before} {
    utl::error FLW 985 "$name moved when mirrored"
  }
  puts $report "$::env(ECO_STEM): $name mirrored to $orient"
}
close $handle

set route {}
set handle [open $::env(ECO_ROUTE_SET)]
foreach name [split [string trim [read $handle]] \n] {
  dict set route $name 0
}
close $handle

proc finish_net {} {
  if {[info exists ::encoder]} {
    $::encoder end
    unset ::encoder
  }
}

set handle [open $::env(ECO_ROUTED_WIRES)]
set elements 0
while {[gets $handle line] >= 0} {
  set fields [split $line " "]
  set kind [lindex $fields 0]
  if {$kind eq "net"} {
    finish_net
    set name [lindex $fields 1]
    if {![dict exists $route $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 980 "No net $name in the placed database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set ::encoder [odb::dbWireEncoder]
    $::encoder begin [odb::dbWire_create $net]
    dict set route $name 1
    continue
  }
  if {![info exists ::encoder]} {
    continue
  }
  set layer [$tech findLayer [lindex $fields 1]]
  $::encoder newPath $layer ROUTED
  lassign [lrange $fields 2 4] x y extension
  if {$extension eq "-"} {
    $::encoder addPoint $x $y
  } else {
    $::encoder addPoint $x $y $extension
  }
  switch $kind {
    path {
      lassign [lrange $fields 5 7] x y extension
      if {$extension eq "-"} {
        $::encoder addPoint $x $y
      } else {
        $::encoder addPoint $x $y $extension
      }
    }
    via {
      set via_name [lindex $fields 5]
      set via [$tech findVia $via_name]
      if {$via ne "NULL"} {
        $::encoder addTechVia $via
      } else {
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          utl::error FLW 981 "No via $via_name"
        }
        $::encoder addVia $via
      }
    }
    rect {
      $::encoder addRect {*}[lrange $fields 5 8]
    }
    default {
      utl::error FLW 982 "Unparsed line: $line"
    }
  }
  incr elements
}
finish_net
close $handle

set missing [dict keys [dict filter $route value 0]]
if {[llength $missing] > 0} {
  utl::error FLW 983 "[llength $missing] nets without wiring in the scratch route: [lrange $missing 0 9]"
}
puts $report "$::env(ECO_STEM): spliced [dict size $route] nets, $elements wire elements"

# Diodes would need another route, so an antenna violation stops the stage
check_placement -verbose
set routed [design_is_routed]
set antennas [check_antennas]
puts $report "$::env(ECO_STEM): routed [expr {$routed ? "yes" : "no"}], $antennas antenna violations"
close $report
if {!$routed || $antennas > 0} {
  error "ECO routing is not clean"
}
write_def $::env(ECO_CHECK_DEF)
orfs_write_db $::env(ECO_OUTPUT)
