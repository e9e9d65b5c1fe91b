# Port timing of the hand-off Liberty models against flat timing of the routed block
# Usage: tclsh tests/liberty_check.tcl [-lib FOLDER] [-results FOLDER] [-work FOLDER] [-modes LIST] [-corners LIST]
# tclsh runs two sessions for each mode and corner, which source this file again: openroad for
# the flat block and sta for a wrapper that holds the block as one instance of its models.

set script [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7

# Bounds on a port's worst setup or hold slack in the wrapper against flat timing, in ps: the
# wrapper may show at most this much more slack (optimism) and at most this much less
# (pessimism), as the verification plan derives them. The models repeat the worst flat path of
# every arc, so optimism is the timer's rounding only. Pessimism also holds the arcs of scan_en
# in shift, each shared by launches on four budgets.
set optimism_bound 0.05
set pessimism_bound 2.0

proc corner_libraries {corner} {
  set process [string toupper $corner]
  set libraries {}
  foreach vt {L R SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
      lassign [split $family _] group date
      lappend libraries [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib*]
    }
  }
  return $libraries
}

# Worst setup and hold slack of every port that is not a clock, in ps; inf where no path is timed
proc write_port_slacks {stream {tag PORT}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set slacks {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack inf
      }
      lappend slacks $slack
    }
    puts $stream [join [list $tag $name [get_property $port direction] {*}$slacks] \t]
  }
}

# Flat session: the routed block, its parasitics and the mode's own constraints
if {[info exists ::env(LIBERTY_CHECK_STEP)] && $::env(LIBERTY_CHECK_STEP) eq "flat"} {
  set mode $::env(LIBERTY_CHECK_MODE)
  set corner $::env(LIBERTY_CHECK_CORNER)
  set results $::env(LIBERTY_CHECK_RESULTS)
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
  read_db $results/6_final.odb
  read_spef $results/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/tpa_top_$mode.sdc

  # Every derate of the constraints and clock reconvergence pessimism removal stay on, as in
  # sign-off. The port budgets count from the mean clock arrival A at the registers, which the
  # wrapper adds to its budgets.
  set stream [open $::env(LIBERTY_CHECK_OUTPUT) w]
  foreach clock [all_clocks] {
    puts $stream [join [list MEAN [get_name $clock] [mean_clock_arrival $clock]] \t]
  }
  write_port_slacks $stream
  close $stream
  exit
}

# Wrapper session: a top level with the block as one instance of its Liberty models (setup from
# the late one, hold from the early one _min) and no derate, and the mode's port environment with
# each budget moved by the mean clock arrival of its clock to the clock pin
if {[info exists ::env(LIBERTY_CHECK_STEP)] && $::env(LIBERTY_CHECK_STEP) eq "wrapper"} {
  set mode $::env(LIBERTY_CHECK_MODE)
  set corner $::env(LIBERTY_CHECK_CORNER)
  set work $::env(LIBERTY_CHECK_WORK)

  # Mean clock arrivals from the flat session
  set stream [open $::env(LIBERTY_CHECK_FLAT)]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "MEAN"} {
      lassign $line - clock arrival
      set mean($clock) $arrival
    }
  }
  close $stream

  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_liberty -max $::env(LIBERTY_CHECK_MODEL)
  read_liberty -min $::env(LIBERTY_CHECK_MIN_MODEL)

  # Wrapper netlist from the block's port declarations
  set stream [open $::env(LIBERTY_CHECK_RESULTS)/6_final.v]
  set netlist [read $stream]
  close $stream
  if {![regexp {module tpa_top \(([^;]*)\);} $netlist -> port_list]} {
    error "no module tpa_top in the netlist"
  }
  set declarations {}
  set connections {}
  foreach {- direction width name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);$} $netlist] {
    lappend declarations " $direction $width $name;"
    lappend connections "    .$name\($name\)"
  }
  if {![llength $declarations]} {
    error "no port declarations of tpa_top in the netlist"
  }
  set stream [open $work/wrapper_$mode.v w]
  puts $stream "module tpa_wrapper ([string trim $port_list]);"
  puts $stream [join $declarations \n]
  puts $stream " tpa_top u_block (\n[join $connections ,\n]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $work/wrapper_$mode.v
  link_design tpa_wrapper

  # The mode's constraints, replayed in a child interpreter that records every command. Object
  # queries become tokens, and at_mean_arrival becomes a marker for the budget's reference.
  set recorded {}
  proc record {args} {
    lappend ::recorded $args
    return ""
  }
  proc token {kind args} {
    return [list @$kind [join $args]]
  }
  set child [interp create]
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_case_analysis
                   set_disable_timing set_propagated_clock set_timing_derate set_driving_cell set_load
                   set_input_delay set_output_delay set_max_delay set_false_path} {
    $child alias $command record $command
  }
  foreach query {get_ports get_clocks get_cells get_pins get_lib_cells all_inputs all_outputs all_clocks} {
    $child alias $query token $query
  }
  $child eval {
    set ::clock_tree_built 1
    proc at_mean_arrival {clock} {
      return [list -clock $clock -reference_pin @mean]
    }
    rename source tcl_source
    proc source {file} {
      if {$file eq "/opt/signoff/sdc.tcl"} {
        return
      }
      uplevel #0 [list tcl_source $file]
    }
  }
  $child eval [list source constraints/tpa_top_$mode.sdc]
  interp delete $child

  # Clocks on ports keep their names; a generated clock becomes its master, which reaches the
  # model's clock pin with the same waveform
  set master {}
  foreach command $recorded {
    if {[lindex $command 0] eq "create_generated_clock"} {
      set name_index [lsearch -exact $command -name]
      set master_index [lsearch -exact $command -master_clock]
      if {$name_index < 0 || $master_index < 0} {
        error "generated clock without -name or -master_clock: $command"
      }
      dict set master [lindex $command $name_index+1] [lindex $command $master_index+1]
    }
  }

  # A token as an object query of the wrapper; empty for an object inside the block
  proc object {word} {
    if {[llength $word] != 2 || ![string match @* [lindex $word 0]]} {
      return $word
    }
    lassign $word kind names
    switch $kind {
      @get_ports {
        return [get_ports $names]
      }
      @get_clocks {
        return [get_clocks [lsort -unique [lmap name $names {expr {[dict exists $::master $name] ? [dict get $::master $name] : $name}}]]]
      }
      @all_inputs {
        return [all_inputs]
      }
      @all_outputs {
        return [all_outputs]
      }
      @all_clocks {
        return [all_clocks]
      }
      default {
        return ""
      }
    }
  }

  proc inside {command} {
    foreach word $command {
      if {[llength $word] == 2 && [lindex $word 0] in {@get_cells @get_pins @get_lib_cells}} {
        return 1
      }
    }
    return 0
  }

  set excluded {}
  set constant {}
  foreach command $recorded {
    set name [lindex $command 0]
    switch $name {
      set_max_delay {
        # A bound from ports that ignores clock latency has no counterpart in the model, whose
        # arcs count from its clock pins: those ports are left out of the comparison
        set from [lindex $command [lsearch -exact $command -from]+1]
        if {"-ignore_clock_latency" in $command && [lindex $from 0] eq "@get_ports"} {
          foreach port [get_ports [lindex $from 1]] {
            lappend excluded [get_full_name $port]
          }
          continue
        }
        $name {*}[lmap word [lrange $command 1 end] {object $word}]
      }
      set_case_analysis {
        if {[inside $command]} {
          puts "WRAPPER left out, inside the block: $command"
          continue
        }

        # A port held constant has no timed path, only the slack of its budget's arrival
        if {[lindex $command 2 0] eq "@get_ports"} {
          foreach port [get_ports [lindex $command 2 1]] {
            lappend constant [get_full_name $port]
          }
        }
        $name {*}[lmap word [lrange $command 1 end] {object $word}]
      }
      create_clock - set_driving_cell - set_load - set_false_path {
        if {[inside $command]} {
          puts "WRAPPER left out, inside the block: $command"
          continue
        }
        $name {*}[lmap word [lrange $command 1 end] {object $word}]
      }
      set_clock_uncertainty {
        set clock [lindex $command end]
        if {[lindex $clock 0] eq "@get_clocks" && [dict exists $master [lindex $clock 1]]} {
          continue
        }
        $name {*}[lmap word [lrange $command 1 end] {object $word}]
      }
      set_input_delay - set_output_delay {
        # A budget B against the mean clock arrival A at the registers becomes an input delay
        # of B + A, or an output delay of B - A, against the clock at the model's pin, for setup
        # and hold alike
        set words [lrange $command 1 end]
        set options {}
        set sides {}
        set add {}
        set arguments {}
        for {set index 0} {$index < [llength $words]} {incr index} {
          set word [lindex $words $index]
          switch -- $word {
            -clock - -reference_pin {
              dict set options $word [lindex $words [incr index]]
            }
            -max - -min {
              lappend sides $word
            }
            -add_delay {
              set add -add_delay
            }
            default {
              lappend arguments $word
            }
          }
        }
        lassign $arguments delay ports
        if {![llength $sides]} {
          set sides {-max -min}
        }
        set clock [dict get $options -clock]
        foreach side $sides {
          set offset 0.0
          if {[dict exists $options -reference_pin]} {
            set offset [expr {$name eq "set_input_delay" ? $mean($clock) : -$mean($clock)}]
          }
          $name -clock [object [list @get_clocks $clock]] $side {*}$add [expr {$delay + $offset}] [object $ports]
        }
      }
      create_generated_clock - set_disable_timing - set_propagated_clock {
        # Inside the block, and already in the model's arcs
        continue
      }
      set_timing_derate {
        # The models carry the block's derates already, so none applies to the instance
        continue
      }
      default {
        error "no rule for $name in the wrapper"
      }
    }
  }
  set_propagated_clock [all_clocks]

  set stream [open $::env(LIBERTY_CHECK_OUTPUT) w]
  foreach port [lsort -unique $excluded] {
    puts $stream [join [list EXCLUDED $port] \t]
  }
  foreach port [lsort -unique $constant] {
    puts $stream [join [list CONSTANT $port] \t]
  }
  write_port_slacks $stream
  close $stream
  exit
}

# Driver: both sessions for each mode and corner, then the comparison
array set option [list -lib handoff/lib -results build/flow_be/results/asap7/tpa_top/base \
  -work build/liberty_check -modes {full reduced shift} -corners {ss ff}]
foreach {key value} $argv {
  if {![info exists option($key)]} {
    puts "usage: tclsh tests/liberty_check.tcl \[-lib FOLDER\] \[-results FOLDER\] \[-work FOLDER\] \[-modes LIST\] \[-corners LIST\]"
    exit 2
  }
  set option($key) $value
}
cd [file dirname [file dirname $script]]
file mkdir $option(-work)
set threads 2

proc read_slacks {file} {
  set slacks {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "PORT"} {
      lassign $line - port direction setup hold
      dict set slacks $port [list $setup $hold]
    } elseif {[lindex $line 0] eq "EXCLUDED"} {
      lappend ::excluded [lindex $line 1]
    } elseif {[lindex $line 0] eq "CONSTANT"} {
      lappend ::constant [lindex $line 1]
    }
  }
  close $stream
  return $slacks
}

set failures 0
set rows {}
foreach mode $option(-modes) {
  foreach corner $option(-corners) {
    set model $option(-lib)/tpa_top_${mode}_$corner.lib
    set min_model $option(-lib)/tpa_top_${mode}_${corner}_min.lib
    set flat $option(-work)/flat_${mode}_$corner.tsv
    set wrapper $option(-work)/wrapper_${mode}_$corner.tsv
    set environment [list env LIBERTY_CHECK_MODE=$mode LIBERTY_CHECK_CORNER=$corner LIBERTY_CHECK_RESULTS=$option(-results) \
      LIBERTY_CHECK_WORK=$option(-work) LIBERTY_CHECK_MODEL=$model LIBERTY_CHECK_MIN_MODEL=$min_model LIBERTY_CHECK_FLAT=$flat]
    set missing 0
    foreach file [list $model $min_model] {
      if {![file exists $file]} {
        puts "LIBERTY FAIL $mode $corner: no model $file"
        set missing 1
      }
    }
    if {$missing} {
      incr failures
      continue
    }
    set failed 0
    foreach {step tool} {flat openroad wrapper sta} {
      set output $option(-work)/${step}_${mode}_$corner.tsv
      set log $option(-work)/${step}_${mode}_$corner.log
      file delete $output
      set started [clock seconds]
      set command [list {*}$environment LIBERTY_CHECK_STEP=$step LIBERTY_CHECK_OUTPUT=$output \
        $tool -no_splash -threads $threads -exit $script >& $log]
      if {$tool eq "openroad"} {
        set command [linsert $command end-3 -no_init]
      }
      if {[catch {exec {*}$command}] && ![file exists $output] || ![file exists $output]} {
        puts "LIBERTY FAIL $mode $corner: the $step session ended without its slacks, see $log"
        set failed 1
        break
      }
      if {![catch {exec grep -E {^(\[ERROR|Error)} $log} errors]} {
        puts "LIBERTY FAIL $mode $corner: the $step session reported errors, see $log\n$errors"
        set failed 1
        break
      }
      puts "LIBERTY $mode $corner $step session [expr {[clock seconds] - $started}] s"
    }
    if {$failed} {
      incr failures
      continue
    }

    # Compare each port's worst setup and hold slack
    set excluded {}
    set constant {}
    set flat_slacks [read_slacks $flat]
    set wrapper_slacks [read_slacks $wrapper]
    set compared 0
    set missed 0
    if {[llength $excluded]} {
      puts "LIBERTY $mode $corner: left out, bounded by set_max_delay -ignore_clock_latency from the port: [join $excluded]"
    }
    if {[llength $constant]} {
      puts "LIBERTY $mode $corner: left out, held by set_case_analysis: [join $constant]"
    }
    set worst_optimism {0 -}
    set worst_pessimism {0 -}
    dict for {port pair} $flat_slacks {
      if {$port in $excluded || $port in $constant} {
        continue
      }
      if {![dict exists $wrapper_slacks $port]} {
        puts "LIBERTY FAIL $mode $corner: $port is missing in the wrapper"
        incr missed
        continue
      }
      foreach check {setup hold} flat_slack $pair model_slack [dict get $wrapper_slacks $port] {
        if {$flat_slack eq "inf" && $model_slack eq "inf"} {
          continue
        }
        if {$flat_slack eq "inf" || $model_slack eq "inf"} {
          lappend rows [list inf $mode $corner $port $check $flat_slack $model_slack]
          incr missed
          continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        lappend rows [list [expr {abs($difference)}] $mode $corner $port $check $flat_slack $model_slack]
        if {$difference > [lindex $worst_optimism 0]} {
          set worst_optimism [list $difference "$port $check"]
        }
        if {-$difference > [lindex $worst_pessimism 0]} {
          set worst_pessimism [list [expr {-$difference}] "$port $check"]
        }
        if {$difference > $optimism_bound || -$difference > $pessimism_bound} {
          incr missed
        }
      }
    }
    if {[dict size $wrapper_slacks] != [dict size $flat_slacks]} {
      puts "LIBERTY FAIL $mode $corner: [dict size $wrapper_slacks] ports in the wrapper, [dict size $flat_slacks] in the block"
      incr missed
    }
    if {$compared == 0} {
      puts "LIBERTY FAIL $mode $corner: no port slack to compare"
      incr missed
    }
    puts "LIBERTY $mode $corner: $compared slacks compared, $missed more than $optimism_bound ps optimistic, more than $pessimism_bound ps pessimistic, or timed on one side only"
    puts [format "LIBERTY %s %s: most optimistic %+.3f ps (%s), most pessimistic %+.3f ps (%s)" $mode $corner \
      [lindex $worst_optimism 0] [lindex $worst_optimism 1] [expr {-[lindex $worst_pessimism 0]}] [lindex $worst_pessimism 1]]
    if {$missed} {
      incr failures
    }
  }
}

# Largest differences, a port timed on one side only first
puts [format "\n%-8s %-6s %-28s %-6s %10s %10s %10s" mode corner port check flat model difference]
set shown 0
foreach row [lsort -decreasing -real -index 0 [lmap row $rows {lreplace $row 0 0 [expr {[lindex $row 0] eq "inf" ? 1e30 : [lindex $row 0]}]}]] {
  lassign $row difference mode corner port check flat_slack model_slack
  if {$difference >= 1e30} {
    set difference "one side"
  } else {
    set difference [format %.2f [expr {$model_slack - $flat_slack}]]
  }
  puts [format "%-8s %-6s %-28s %-6s %10s %10s %10s" $mode $corner $port $check $flat_slack $model_slack $difference]
  if {[incr shown] == 12} {
    break
  }
}

if {$failures} {
  puts "LIBERTY FAIL: $failures of [expr {[llength $option(-modes)] * [llength $option(-corners)]}] mode and corner pairs"
  exit 1
}
puts "LIBERTY PASS: every port's worst setup and hold slack at most $optimism_bound ps optimistic and $pessimism_bound ps pessimistic against flat timing"
