# Cut netlist, SDF and timer delays of both clock muxes for tests/clock_mux_netlist.sh, one
# corner per openroad session

set database $::env(MUX_DB)
set parasitics $::env(MUX_SPEF)
set corner $::env(MUX_CORNER)
set out $::env(MUX_OUT)
set edit $::env(MUX_EDIT)
set_thread_count 1

proc give_up {message} {
  puts "MUX_ERROR $message"
  exit 1
}

# The database keeps the netlist's escapes in some names and the SDF adds its own, so names are
# compared without backslashes
proc flat {name} {
  return [string map {\\ {}} $name]
}

# Libraries of one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $family _] group date
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

if {[catch {read_db $database} message]} {
  give_up "cannot read the database: $message"
}
set block [ord::get_db_block]

# A broken mux from tests/cases changes the database in memory before anything is timed
if {$edit ne ""} {
  source $edit
}

if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# The ports see the external driver that the interface constraints assume
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Registers, buffers and inverters by their Liberty cells
set sta_cells [dict create]
foreach cell [get_cells *] {
  dict set sta_cells [flat [[sta::sta_to_db_inst $cell] getName]] $cell
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [flat [[sta::sta_to_db_inst $cell] getName]] 1
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pins [flat "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
}
proc is_repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc sta_pin {iterm} {
  global sta_cells
  foreach pin [get_pins -of_objects [dict get $sta_cells [flat [[$iterm getInst] getName]]]] {
    if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] eq [[$iterm getMTerm] getName]} {
      return $pin
    }
  }
  give_up "no timer pin for [[$iterm getInst] getName]"
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Cells that a port reaches through combinational cells, stopping at registers
proc combinational_fanout {port} {
  global block registers
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    give_up "no port $port"
  }
  set cells [dict create]
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [dict exists $registers [flat [$inst getName]]]} {
        continue
      }
      dict set cells [flat [$inst getName]] $inst
      foreach output [signal_iterms $inst OUTPUT] {
        lappend pending [$output getNet]
      }
    }
  }
  return $cells
}

# The mux output gate is the first cell where the two inputs' clocks meet
set mux_inputs {pcie_clk {pcie_g4_clk pcie_g3_clk} usb_clk {usb_g3_clk usb_g2_clk}}
set cut [dict create]
set traced_inputs [dict create]
set watch {}
foreach {clock inputs} $mux_inputs {
  lassign $inputs first second
  set first_cells [combinational_fanout $first]
  set second_cells [combinational_fanout $second]
  set common [dict filter $first_cells script {name inst} {dict exists $second_cells $name}]
  set gates {}
  dict for {name inst} $common {
    set inner 0
    foreach input [signal_iterms $inst INPUT] {
      set driver [[$input getNet] getFirstOutput]
      if {$driver ne "NULL" && [dict exists $common [flat [[$driver getInst] getName]]]} {
        set inner 1
      }
    }
    if {!$inner} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 1} {
    give_up "$clock: [llength $gates] cells where $first and $second meet, expected one"
  }
  set gate [lindex $gates 0]
  set root [lindex [signal_iterms $gate OUTPUT] 0]

  # The deepest register behind buffers and inverters alone, the farthest from the gate on a tie
  lassign [$gate getLocation] gate_x gate_y
  set candidates {}
  set pending [list [list [$root getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || $inst eq $gate} {
        continue
      }
      if {[dict exists $clock_pins [flat "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        lappend candidates [list $depth $distance [flat [$inst getName]] $iterm]
      } elseif {[is_repeater $inst]} {
        foreach output [signal_iterms $inst OUTPUT] {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {![llength $candidates]} {
    give_up "$clock: no register behind the mux output gate"
  }
  set candidates [lsort -index 2 $candidates]
  set candidates [lsort -index 1 -integer -decreasing $candidates]
  set candidates [lsort -index 0 -integer -decreasing $candidates]
  lassign [lindex $candidates 0] depth distance - leaf
  set best [list $depth $distance]

  # Everything that the leaf's clock pin depends on, through every input of every cell up to
  # the ports, so the mux's flops bring their select logic along
  set pending [list $leaf]
  dict set cut [flat [[$leaf getInst] getName]] [$leaf getInst]
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set traced_inputs [flat "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![dict exists $cut [flat [$inst getName]]]} {
      dict set cut [flat [$inst getName]] $inst
      lappend pending {*}[signal_iterms $inst INPUT]
    }
  }
  lappend watch $clock $root $leaf $best
}
if {[dict size $cut] > 200} {
  give_up "the cut holds [dict size $cut] cells, so it has left the clock paths"
}

# Icarus reads every '.' in an SDF instance path as a hierarchy divider, even escaped, so the
# cut netlist and its SDF name each flat instance and net with other characters replaced by '_'
proc plain {name} {
  regsub -all {[^A-Za-z0-9_]} [flat $name] _ name
  return $name
}
set names [dict create]
proc claim {name} {
  global names
  set simple [plain $name]
  if {[dict exists $names $simple] && [dict get $names $simple] ne $name} {
    give_up "$name and [dict get $names $simple] both become $simple"
  }
  dict set names $simple $name
  return $simple
}

# Cut netlist
set nets [dict create]
set ports [dict create]
set lines {}
foreach name [lsort [dict keys $cut]] {
  set inst [dict get $cut $name]
  set connections {}
  foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "INPUT" && ![dict exists $traced_inputs "$name/$pin"]} {
      continue
    }
    set net [$iterm getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set wire [claim [[lindex $bterms 0] getName]]
      dict set ports $wire 1
    } else {
      set wire [claim [$net getName]]
      dict set nets $wire 1
    }
    lappend connections ".$pin\($wire\)"
  }
  lappend lines "  [[$inst getMaster] getName] [claim $name] ([join $connections {, }]);"
}
set file [open $out/netlist.v w]
puts $file "// Written by tests/clock_mux_netlist.tcl"
puts $file "module tpa_top ([join [lsort [dict keys $ports]] {, }]);"
foreach port [lsort [dict keys $ports]] {
  puts $file "  input $port;"
}
foreach net [lsort [dict keys $nets]] {
  puts $file "  wire $net;"
}
puts $file [join $lines \n]
puts $file "endmodule"
close $file

# Watched points for the testbench
set file [open $out/clock_mux_watch.svh w]
puts $file "// Written by tests/clock_mux_netlist.tcl"
foreach {clock root leaf best} $watch {
  set prefix [string toupper [lindex [split $clock _] 0]]
  set root_pin [[$root getMTerm] getName]
  set leaf_pin [[$leaf getMTerm] getName]
  puts $file "`define ${prefix}_MUX_OUTPUT dut.[plain [[$root getInst] getName]].$root_pin"
  puts $file "`define ${prefix}_LEAF dut.[plain [[$leaf getInst] getName]].$leaf_pin"
}
close $file

# SDF of the whole layout, then the cut's part. Icarus takes one value per delay, in the units
# of the cells' timescale whatever the SDF says, and neither COND entries nor timing checks, so
# the late value of each delay is kept in ns and the unconditional arcs stand for the
# conditional ones.
write_sdf -no_timestamp -no_version -digits 4 $out/layout.sdf
set file [open $out/layout.sdf r]
set text [read $file]
close $file
file delete $out/layout.sdf

proc late_ns {delays} {
  set values {}
  foreach triple [regexp -all -inline {\([-0-9.:]*\)} $delays] {
    set parts [split [string trim $triple ()] :]
    set late [lindex $parts end]
    if {$late eq ""} {
      give_up "SDF delay without a late value: $triple"
    }
    lappend values [format "(%.5f)" [expr {$late / 1000.0}]]
  }
  return [join $values " "]
}

set cells 0
set iopaths 0
set interconnects 0
set sdf [list "(DELAYFILE" " (SDFVERSION \"3.0\")" " (DESIGN \"tpa_top\")" " (DIVIDER /)" " (TIMESCALE 1ns)"]
foreach block_text [lrange [split [string map [list "\n (CELL\n" \x01] $text] \x01] 1 end] {
  if {![regexp {\(CELLTYPE "([^"]+)"\)\s*\(INSTANCE ?([^)]*)\)} $block_text -> celltype instance]} {
    give_up "SDF cell without a type or instance"
  }
  set instance [flat $instance]
  if {$instance eq ""} {
    set kept {}
    foreach {- from to delays} [regexp -all -inline {\(INTERCONNECT (\S+) (\S+) ([^\n]*)\)} $block_text] {
      set to [flat $to]
      regexp {^(.*)/([^/]+)$} $to -> to_inst to_pin
      if {![dict exists $traced_inputs $to]} {
        continue
      }
      set from [flat $from]
      if {[regexp {^(.*)/([^/]+)$} $from -> from_inst from_pin]} {
        set from [plain $from_inst]/$from_pin
      }
      lappend kept "    (INTERCONNECT $from [plain $to_inst]/$to_pin [late_ns $delays])"
      incr interconnects
    }
    lappend sdf " (CELL" "  (CELLTYPE \"tpa_top\")" "  (INSTANCE)" "  (DELAY" "   (ABSOLUTE" {*}$kept "   )" "  )" " )"
    continue
  }
  if {![dict exists $cut $instance]} {
    continue
  }
  set kept {}
  foreach {- arc delays} [regexp -all -inline {\n    \(IOPATH (\S+ \S+) ([^\n]*)\)} $block_text] {
    lappend kept "    (IOPATH $arc [late_ns $delays])"
    incr iopaths
  }
  lappend sdf " (CELL" "  (CELLTYPE \"$celltype\")" "  (INSTANCE [plain $instance])" "  (DELAY" "   (ABSOLUTE" {*}$kept "   )" "  )" " )"
  incr cells
}
lappend sdf ")"
set file [open $out/netlist.sdf w]
puts $file [join $sdf \n]
close $file
puts "MUX_SDF cells $cells of [dict size $cut] iopaths $iopaths interconnects $interconnects of [dict size $traced_inputs]"

# Timer delays from each input port to the watched points, clock paths only: the cut's
# registers are switched off and test_mode is held low, as in the simulation
set_case_analysis 0 [get_ports test_mode]
foreach name [dict keys $cut] {
  if {[dict exists $registers $name]} {
    set_disable_timing [dict get $sta_cells $name]
  }
}
foreach {clock root leaf best} $watch {
  set points [list mux_output [sta_pin $root] leaf [sta_pin $leaf]]
  foreach input [dict get $mux_inputs $clock] select {full reduced} {
    # The probe edges are late enough that the other port's unclocked arrivals stay below them
    create_clock -name probe -period 10000 -waveform {2000 7000} [get_ports $input]
    set_propagated_clock [get_clocks probe]
    foreach {point pin} $points {
      foreach edge {rise fall} start {2000 7000} {
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival] || $arrival < $start || $arrival > $start + 2000} {
          give_up "$clock: no $edge arrival from $input at the $point"
        }
        puts [format "MUX_DELAY %s %s %s %s %.4f" $clock $point $select $edge [expr {($arrival - $start) / 1000.0}]]
      }
    }

    # Rise and fall arrival at each stage of the steady full-rate clock, from the port to the
    # leaf's clock pin, to show where the duty distortion comes from
    if {$select eq "full"} {
      set stages {}
      set pin [sta_pin $leaf]
      while {[llength $stages] < 40} {
        lappend stages $pin
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {![llength $driver]} {
          break
        }
        lappend stages $driver
        set pin ""
        foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
          set arrival [get_property $candidate arrival_max_rise]
          if {[string is double -strict $arrival] && $arrival >= 2000 && $arrival <= 4000} {
            set pin $candidate
          }
        }
        if {$pin eq ""} {
          give_up "$clock: no clocked input on [get_full_name $driver]"
        }
      }
      set index 0
      foreach stage [lreverse $stages] {
        if {[get_property $stage direction] ne "output" && $stage ne [sta_pin $leaf]} {
          continue
        }
        set rise [expr {([get_property $stage arrival_max_rise] - 2000) / 1000.0}]
        set fall [expr {([get_property $stage arrival_max_fall] - 7000) / 1000.0}]
        set cell [get_cells -of_objects $stage]
        puts [format "MUX_STAGE %s %d %s %s %.4f %.4f" $clock [incr index] [flat [get_full_name $stage]] \
          [get_property $cell ref_name] $rise $fall]
      }
    }
    delete_clock probe
  }
  lassign $best depth distance
  puts [format "MUX_LEAF %s %s %s depth %d distance %.1f" $clock [flat [[$root getInst] getName]] \
    [flat [[$leaf getInst] getName]] $depth [expr {$distance / 1000.0}]]
}
puts "MUX_DONE"
