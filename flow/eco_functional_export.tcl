# The placed ECO database as DEF, with its global routes and what the scratch route needs to
# know besides: each net's kind, the new cells with their placement, the shapes of their
# masters, the shapes of every via and each layer's minimum spacing.

read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dir $::env(ECO_ROUTE_DIR)

write_def $dir/placed.def
write_guides $dir/placed.guide

set handle [open $dir/geometry.txt w]
puts $handle "units [$block getDefUnits]"
foreach layer [$tech getLayers] {
  puts $handle "layer [$layer getName] [$layer getType] [$layer getSpacing]"
}

foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  puts $handle [join [list net [$net getName] [$net getSigType] [expr {$rule eq "NULL" ? "-" : [$rule getName]}] \
    [$net isSpecial]]]
}

# Orientations as DEF writes them. Names are written as they are (no Tcl quoting): none has a space
set def_orient {R0 N R180 S MY FN MX FS R90 W R270 E MXR90 FW MYR90 FE}
set masters {}
set cells [split [string trim [read [set cell_list [open $::env(ECO_CELLS)]]]] \n]
close $cell_list
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "No new cell $name in the placed database"
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  puts $handle [join [list cell $name [$master getName] [dict get $def_orient [$inst getOrient]] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

proc put_box {handle kind owner box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return
  }
  puts $handle [join [list $kind {*}$owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

dict for {name master} $masters {
  puts $handle [join [list master $name [$master getWidth] [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        put_box $handle shape [list $name [$mterm getName]] $box
      }
    }
  }
  foreach box [$master getObstructions] {
    put_box $handle shape [list $name OBS] $box
  }
}

foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    put_box $handle via [$via getName] $box
  }
}
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    put_box $handle via [$via getName] $box
  }
}
close $handle
puts "placed database written as DEF with [llength $cells] new cells of [dict size $masters] masters"
