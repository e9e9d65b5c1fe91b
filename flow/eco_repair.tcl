# Post-route ECO round in one mode: timing repair on the routed parasitics, legalization of
# the new and resized cells, and global routing of the nets that they touch. The rounds run
# one mode a session, because OpenSTA keeps each mode's port delays with their reference pins
# until the session ends. flow/eco_route.tcl then routes those nets in a session of its own.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(ECO_MODE)
set project [file normalize [file join [file dirname [info script]] ..]]
set spef $::env(OBJECTS_DIR)/eco_$mode.spef
set report [open $::env(ECO_REPORT) a]

proc note {text} {
  puts $::report $text
  puts "ECO: $text"
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc [file join $project constraints tpa_top_$mode.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# Nets that a repair makes or changes get the placement estimate; the rest keep the extraction
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_line {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [format "setup %.1f ps (%d endpoints below 0), hold %.1f ps (%d endpoints below 0)" \
    [sta::time_sta_ui $setup] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui $hold] [sta::endpoint_violation_count min]]
}

extract_routed $spef
note "$mode, before: [slack_line]"

# Cells and placement before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair against the sign-off bars
global_route -start_incremental
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin]} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $hold_margin]} {
  repair_timing -hold -hold_margin $hold_margin
}

# New and resized cells are legalized; every other cell is locked where it stands
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend resized $inst
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

if {[llength $added] == 0 && [llength $resized] == 0 && $removed == 0} {
  global_route -end_incremental
  note "$mode: no repair needed, database unchanged"
  close $report
  exit
}

set changed [concat $added $resized]
set is_changed {}
foreach inst $changed {
  dict set is_changed [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $is_changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
global_connect

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $is_changed $name]
      && [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
    lappend moved $inst
  }
}

# Wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

note [format "%s: %d cells inserted, %d resized, %d removed, %d moved by legalization, %d nets routed again" \
  $mode [llength $added] [llength $resized] $removed [llength $moved] [dict size $touched]]
set masters {}
foreach inst $added {
  dict incr masters "inserted [[$inst getMaster] getName]"
}
foreach inst $resized {
  dict incr masters "resized [lindex [dict get $before [$inst getName]] 0] to [[$inst getMaster] getName]"
}
dict for {change count} $masters {
  note "  $count $change"
}
orfs_write_db $::env(ECO_OUTPUT)
set marker [open $::env(ECO_CHANGED) w]
puts $marker $mode
close $marker
close $report
