# Functional ECO of release 1.1 on the routed database of release 1.0.1: the fan-in cones of the
# changed registers are copied from the patched netlist, the gates that no longer drive anything
# are swept, flops that lose their asynchronous clear are replaced in place, new flops join
# their clock's tree and, outside the synchronizers, a chain of that clock, and the new cells are
# placed around locked start cells. The nets whose pins changed lose their wires and get new
# global routes; eco-functional-route (flow/eco_functional.mk) routes them in detail with every
# other net held. The names of the new cells and of the changed nets go to ECO_CELLS and ECO_NETS.

source $::env(SCRIPTS_DIR)/util.tcl

set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $::report $text
  puts "ECO: $text"
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

# Names of the patched netlist become database names: brackets inside a name are escaped
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "No instance $name in the database"
  }
  return $inst
}

# Cone nets and cells are named after the patched netlist's, under the prefix eco_
proc eco_name {name} {
  return eco_[string trim [regsub -all {[^A-Za-z0-9_]+} $name _] _]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Start state
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Fillers out. They come back from the flow's own filler placement, which gives every gap
# that the ECO leaves alone the same cells under the same names as before.
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

set changed_nets {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] 1
  }
}

# New registers get the scan twin of their synthesized flop, but for those of the synchronizers
source [file join [file dirname [info script]] scan.tcl]
set plain_prefixes [plain_flop_prefixes]
proc is_plain {name} {
  foreach prefix $::plain_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

set new_cells {}
foreach entry $cone_registers {
  lassign $entry register instance master pins is_new clock
  if {$is_new} {
    set cell $master
    if {![is_plain $instance]} {
      set cell [scan_twin $master]
      if {$cell eq ""} {
        utl::error FLW 951 "$register ($master) has no scan twin"
      }
    }
    set inst [odb::dbInst_create $block [$db findMaster $cell] [database_name $instance]]
    lappend new_cells $inst
    note "new register [$inst getName] ($cell)"
  }
}

# Cone leaves: register outputs, ports behind their input buffers, and macro outputs
set leaf_nets {}
foreach entry $cone_leaves {
  lassign $entry net kind reference
  switch $kind {
    register - macro {
      set pin [lindex [split $reference /] end]
      set inst [find_inst [string range $reference 0 end-[expr {[string length $pin] + 1}]]]
      set iterm [$inst findITerm $pin]
      set target [$iterm getNet]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block [eco_name $net]]
        $iterm connect $target
      }
    }
    port {
      set target [[$block findBTerm $reference] getNet]
      set loads [$target getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set target [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    default {
      utl::error FLW 952 "Cone leaf $net is a $kind"
    }
  }
  dict set leaf_nets $net $target
  touch $target
}

set cone_net_names {}
proc cone_net {net} {
  if {[dict exists $::leaf_nets $net]} {
    return [dict get $::leaf_nets $net]
  }
  if {[dict exists $::cone_net_names $net]} {
    return [$::block findNet [dict get $::cone_net_names $net]]
  }
  set name [eco_name $net]
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 957 "Net $name for $net exists already"
  }
  set target [odb::dbNet_create $::block $name]
  dict set ::cone_net_names $net $name
  touch $target
  return $target
}

# Cone cells
foreach entry $cone_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 953 "Cannot create [eco_name $name] ($master)"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend new_cells $inst
}
note "[llength $cone_cells] cone cells copied, [llength $cone_leaves] leaf nets"

# The hold and repair buffers in front of a pin stay; the new cone drives the first of them
proc chain_start {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      return $iterm
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Changed inputs of the registers and macros; their old nets are where the sweep starts
set sweep_nets {}
foreach entry $cone_registers {
  lassign $entry register instance master pins is_new
  set inst [find_inst $instance]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 956 "[$inst getName] has no pin $pin"
    }
    set iterm [chain_start $iterm]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend sweep_nets $old
      touch $old
    }
    $iterm connect [cone_net $net]
    note "[$inst getName] $pin: [[$iterm getNet] getName] at [[$iterm getInst] getName], was [expr {$old eq "NULL" ? "open" : [$old getName]}]"
  }
}

# Sweep gates that drive nothing, until none is left
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept {}
while {[llength $sweep_nets] > 0} {
  set net [lindex $sweep_nets 0]
  set sweep_nets [lrange $sweep_nets 1 end]
  if {[$net isSpecial] || [has_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$iterm isInputSignal]} {
      lappend inputs $pin_net
    }
  }
  lappend swept [list [$inst getName] [$master getName]]
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isOutputSignal]} {
      dict unset changed_nets [$pin_net getName]
      odb::dbNet_destroy $pin_net
    }
  }
  odb::dbInst_destroy $inst
  foreach pin_net $inputs {
    touch $pin_net
    lappend sweep_nets $pin_net
  }
}
note "[llength $swept] gates swept"
foreach entry $swept {
  note "  swept [lindex $entry 0] ([lindex $entry 1])"
}

# Flops that lose their asynchronous clear and set: the plain flop takes the old one's place,
# clock, data and output, and the clear and set nets lose a load
set replaced_cells {}
foreach entry $replaced_registers {
  lassign $entry release instance master
  set old [find_inst $release]
  set location [$old getLocation]
  set orient [$old getOrient]
  set pin_nets {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pin_nets [[$iterm getMTerm] getName] $net
      touch $net
    }
  }
  odb::dbInst_destroy $old
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $instance]]
  if {$inst eq "NULL"} {
    utl::error FLW 958 "Cannot create $instance ($master)"
  }
  foreach pin {CLK D QN} {
    if {![dict exists $pin_nets $pin] || [$inst findITerm $pin] eq "NULL"} {
      utl::error FLW 959 "$release has no net on $pin for $instance"
    }
    [$inst findITerm $pin] connect [dict get $pin_nets $pin]
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend replaced_cells $inst
  note "$release replaced by [$inst getName] ($master) in its place"
}

# First places: the centre of what each new cell connects to, spread over a few passes
# so that cells between new cells settle too
set placed {}
foreach pass {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $start [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 954 "[$inst getName] connects to no placed cell"
  }
}
lappend new_cells {*}$replaced_cells

# Clock and scan of a new register: the leaf net of the nearest scan flop of its clock and
# edge, and that flop's chain, which the new flop joins right after it
source [file join [file dirname [info script]] eco_functional_scan.tcl]
foreach entry $cone_registers {
  lassign $entry register instance master pins is_new clock
  if {!$is_new} {
    continue
  }
  set inst [find_inst $instance]
  set neighbour [nearest_scan_flop $inst $clock]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  touch [[$inst findITerm CLK] getNet]
  if {[is_plain $instance]} {
    note "[$inst getName]: clock [[[$inst findITerm CLK] getNet] getName], no scan"
    continue
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch [[$inst findITerm SE] getNet]
  foreach net [insert_after_in_chain $neighbour $inst] {
    touch $net
  }
  note "[$inst getName]: clock [[[$inst findITerm CLK] getNet] getName], scan after [$neighbour getName]"
}

# Placement with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getLocation] ne [lindex [dict get $start $name] 1]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 955 "$moved start cells moved in placement"
}

# New cells whose pin access an earlier route found blocked in both orientations (the 'move'
# lines of the named list) are placed again outside a hard blockage over their row, 2 um to
# each side, with every other cell locked
set moves {}
foreach line [split [read [open $::env(ECO_NAMED)]] \n] {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "move"} {
    lappend moves [lindex $words 1]
  }
}
if {[llength $moves] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moves [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set blockages {}
  foreach name $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $new_cells $inst] < 0} {
      utl::error FLW 960 "Named cell $name to move is not a new cell"
    }
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [$box yMin] \
      [expr {[$box xMax] + $margin}] [$box yMax]]
    dict set old_places $name [$inst getLocation]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $moves {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        touch $net
      }
    }
    note "$name moved from [dict get $old_places $name] to [$inst getLocation]"
  }
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set filler_names {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    dict set filler_names [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set fillers_changed {}
dict for {name entry} $start {
  lassign $entry master origin status
  if {[string match FILLER_* $name] && (![dict exists $filler_names $name]
      || [dict get $filler_names $name] ne [list $master $origin])} {
    lappend fillers_changed $name
  }
}
note "[llength $new_cells] cells added, [llength $swept] gates swept, $fillers fillers taken out and [dict size $filler_names] placed again, [llength $fillers_changed] of the start's fillers not in their old place"
foreach name $fillers_changed {
  note "  filler changed $name"
}

# Wires of every net whose pins changed go; they get new global routes
set rerouted 0
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
note "$rerouted nets to route again"

set names [open $::env(ECO_NETS) w]
puts $names [join [lsort [dict keys $changed_nets]] \n]
close $names
set names [open $::env(ECO_CELLS) w]
foreach inst $new_cells {
  puts $names [$inst getName]
}
close $names
orfs_write_db $::env(ECO_OUTPUT)
close $report
