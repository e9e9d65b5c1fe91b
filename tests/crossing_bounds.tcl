# Max-delay bounds and hold cuts on the paths between asynchronous clocks, per mode
# Usage: tclsh tests/crossing_bounds.tcl NETLIST.v|DESIGN.odb [MODE|FILE.sdc ...]
# tclsh runs two openroad sessions for each mode, which source this file again.
#
# A crossing starts at a register or macro of one clock and ends at one of another. Paths from
# ports are interface paths, timed against their own clock, and are left out. Every path of a
# pair of clocks is listed, not only the worst one into each endpoint, because a second start
# point can carry its own, looser exception into an endpoint that also has a tight one.

set script [file normalize [info script]]
set path_limit 1000000
set endpoint_limit 1000

# One session: a design, an SDC and a pass. The pass "raw" reads the SDC without its timing
# exceptions, so that it lists every pair of start and end point that another clock joins.
if {[info exists ::env(CROSSING_DESIGN)]} {
  set design $::env(CROSSING_DESIGN)
  set sdc $::env(CROSSING_SDC)
  set pass $::env(CROSSING_PASS)
  set_thread_count 2

  proc give_up {message} {
    puts "CROSSING_ERROR $message"
    exit 1
  }

  # Platform files, as the flow lists them for the slow corner
  set flow_home /opt/orfs/flow
  if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
  }
  set variables {TECH_LEF SC_LEF ADDITIONAL_LEFS WC_NLDM_LIB_FILES ADDITIONAL_LIBS}
  if {[catch {exec make --no-print-directory -f $flow_home/Makefile DESIGN_CONFIG=[pwd]/flow/config.mk {*}[lmap name $variables {string cat print- $name}]} listing]} {
    give_up "cannot list the platform files: $listing"
  }
  foreach line [split $listing \n] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
      set platform($name) $value
    }
  }
  foreach name $variables {
    if {![info exists platform($name)] || [llength $platform($name)] == 0} {
      give_up "the flow gives no $name"
    }
  }

  if {[catch {
    foreach library [concat $platform(WC_NLDM_LIB_FILES) $platform(ADDITIONAL_LIBS)] {
      read_liberty $library
    }
    if {[file extension $design] eq ".odb"} {
      read_db $design
    } else {
      foreach lef [concat $platform(TECH_LEF) $platform(SC_LEF) $platform(ADDITIONAL_LEFS)] {
        read_lef $lef
      }
      read_verilog $design
      link_design tpa_top
    }
  } message]} {
    give_up "cannot read $design: $message"
  }

  # Masters of the generated clocks, taken from the SDC as it runs
  set ::masters {}
  rename create_generated_clock ::crossing_generated_clock
  proc create_generated_clock {args} {
    set name ""
    set master ""
    set source ""
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
      set value [lindex $args [expr {$i + 1}]]
      switch -- [lindex $args $i] {
        -name {set name $value}
        -master_clock {set master $value}
        -source {set source $value}
      }
    }
    uplevel 1 [list ::crossing_generated_clock {*}$args]
    if {$master eq ""} {
      foreach clock [all_clocks] {
        if {[lsearch -exact [lmap pin [get_property $clock sources] {get_full_name $pin}] [get_full_name $source]] >= 0} {
          set master [get_name $clock]
        }
      }
    }
    dict set ::masters $name $master
  }

  if {$pass eq "raw"} {
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
      rename $command ""
      proc $command {args} {}
    }
  }

  if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read $sdc: $message"
  }

  # Periods come after the first timing update, which sets those of the generated clocks
  sta::find_timing
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clocks {
    set root $clock
    while {[dict exists $::masters $root]} {
      set root [dict get $::masters $root]
    }
    if {$root eq ""} {
      give_up "generated clock $clock has no master clock"
    }
    set roots($clock) $root
    puts [format "CLOCK %s %.3f %s" $clock [expr {[[get_clocks $clock] period] * 1e12}] $root]
  }

  proc from_register {end} {
    return [expr {[llength [get_ports -quiet [get_full_name [get_property $end startpoint]]]] == 0}]
  }

  # Every path of a pair of clocks, one for each set of pins and edges. -unique_paths_to_endpoint
  # is not used because it dropped a path under its own, looser exception when another start
  # point of the same endpoint had a tighter one. The path ends of one search are freed by the
  # next, so each list is used up at once.
  proc all_ends {from to delay} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count $::path_limit -endpoint_path_count $::endpoint_limit -unique_edges_to_endpoint]
    if {[llength $ends] >= $::path_limit} {
      give_up "$from to $to has $::path_limit paths or more, past what the check lists"
    }
    set count {}
    foreach end $ends {
      dict incr count [get_full_name [get_property $end endpoint]]
    }
    dict for {endpoint paths} $count {
      if {$paths >= $::endpoint_limit} {
        give_up "$from to $to has $::endpoint_limit paths or more into $endpoint, past what the check lists"
      }
    }
    return [lmap end $ends {expr {[from_register $end] ? $end : [continue]}}]
  }

  # With -ignore_clock_latency the required time is the bound less the endpoint's own margin
  proc bound_of {end} {
    return [expr {([$end data_required_time] + [$end margin]) * 1e12}]
  }

  proc ends_of {end} {
    return "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }

  set bounds {}
  foreach from $clocks {
    foreach to $clocks {
      if {$roots($from) eq $roots($to)} {
        continue
      }

      set listed {}
      foreach end [all_ends $from $to max] {
        set ends [ends_of $end]
        if {$pass eq "raw"} {
          if {![dict exists $listed $ends]} {
            dict set listed $ends 1
            puts "ENDPOINT $from $to $ends"
          }
        } elseif {[$end is_path_delay]} {
          set bound [bound_of $end]
          set earlier {}
          if {[dict exists $bounds "$from $to" $ends]} {
            set earlier [dict get $bounds "$from $to" $ends]
          }
          dict set bounds "$from $to" $ends [linsert $earlier end $bound]
          puts [format "PATH %s %s bound %.3f %.3f %s" $from $to $bound [expr {[$end slack] * 1e12}] $ends]
        } else {
          puts [format "PATH %s %s %s - %.3f %s" $from $to [string map {" " _} [$end check_role]] [expr {[$end slack] * 1e12}] $ends]
        }
      }

      if {$pass ne "raw"} {
        foreach end [all_ends $from $to min] {
          puts "HOLD $from $to [string map {" " _} [$end check_role]] [ends_of $end]"
        }
      }
    }
  }

  # A bound set without -ignore_clock_latency moves with the clock latency, so every clock gets
  # 1 ns of latency and each bound is taken again
  set_clock_latency [expr {1e-9 / [sta::time_ui_sta 1]}] [all_clocks]
  dict for {pair paths} $bounds {
    lassign $pair from to
    foreach end [all_ends $from $to max] {
      set ends [ends_of $end]
      if {![$end is_path_delay] || ![dict exists $paths $ends]} {
        continue
      }
      set bound [bound_of $end]
      set moved 1
      foreach earlier [dict get $paths $ends] {
        if {abs($bound - $earlier) <= 0.5} {
          set moved 0
        }
      }
      if {$moved} {
        puts "LATENCY $from $to $ends"
      }
    }
  }
  puts "CROSSING_DONE"
  exit 0
}

# Driver: the raw and the constrained session of each mode, then one line per clock pair
if {[llength $argv] < 1} {
  puts "usage: tclsh tests/crossing_bounds.tcl NETLIST.v|DESIGN.odb \[MODE|FILE.sdc ...\]"
  exit 2
}
set design [file normalize [lindex $argv 0]]
set modes {}
foreach mode [lrange $argv 1 end] {
  if {[file extension $mode] eq ".sdc"} {
    set mode [file normalize $mode]
  }
  lappend modes $mode
}
if {![llength $modes]} {
  set modes {full reduced shift}
}
cd [file dirname [file dirname $script]]
set out build/checks/crossing_bounds
if {[info exists ::env(CROSSING_OUT)]} {
  set out $::env(CROSSING_OUT)
}
file mkdir $out

# Bounds may reach the smaller period, within rounding of the timer's arithmetic
set tolerance 0.01

proc counted {count noun} {
  return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

set failures {}
if {![file readable $design]} {
  lappend failures "cannot read $design"
  set modes {}
}
foreach mode $modes {
  if {[file extension $mode] eq ".sdc"} {
    set sdc $mode
    set label [file rootname [file tail $mode]]
  } else {
    set sdc constraints/tpa_top_$mode.sdc
    set label $mode
  }
  if {![file readable $sdc]} {
    lappend failures "$label: cannot read $sdc"
    continue
  }

  set ::env(CROSSING_DESIGN) $design
  set ::env(CROSSING_SDC) $sdc
  set lines {}
  set finished 1
  foreach pass {raw constrained} {
    set ::env(CROSSING_PASS) $pass
    set log $out/${label}_$pass.log
    file delete $log
    if {[catch {exec openroad -no_splash -no_init -threads 2 -exit $script >& $log} message] && ![file exists $log]} {
      lappend failures "$label: cannot run openroad: $message"
      set finished 0
      break
    }
    set file [open $log r]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
      if {[string match CROSSING_ERROR* $line]} {
        lappend failures "$label $pass: [string range $line 15 end]"
      }
    }
    if {[string first CROSSING_DONE $text] < 0} {
      lappend failures "$label: the $pass session did not finish, see $log"
      set finished 0
      break
    }
    dict set lines $pass [split $text \n]
  }
  if {!$finished} {
    continue
  }

  # Clocks, and the start and end points that each pair of clocks joins without exceptions
  array unset period
  set reached {}
  foreach line [dict get $lines raw] {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      CLOCK {
        set period([lindex $fields 1]) [lindex $fields 2]
      }
      ENDPOINT {
        lassign $fields - from to start endpoint
        dict set reached "$from $to" "$start $endpoint" 1
      }
    }
  }

  set pairs {}
  set timed {}
  foreach pair [dict keys $reached] {
    dict set pairs $pair [dict create ends {} bounds {} loose {} worst {} checks {} holds {} latency {}]
  }
  foreach line [dict get $lines constrained] {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      PATH {
        lassign $fields - from to kind bound slack start endpoint
        set pair "$from $to"
        if {![dict exists $pairs $pair]} {
          dict set pairs $pair [dict create ends {} bounds {} loose {} worst {} checks {} holds {} latency {}]
        }
        set limit [expr {min($period($from), $period($to))}]
        dict with pairs $pair {
          dict set ends "$start -> $endpoint" 1
          if {$kind eq "bound"} {
            lappend bounds $bound
            if {$bound > $limit + $tolerance} {
              dict set loose "$start -> $endpoint" [format "%.3f ns" [expr {$bound / 1000.0}]]
            }
          } else {
            dict set checks "$kind $start -> $endpoint" 1
          }
          dict set timed $pair "$start $endpoint" 1
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      HOLD {
        lassign $fields - from to role start endpoint
        set pair "$from $to"
        if {![dict exists $pairs $pair]} {
          dict set pairs $pair [dict create ends {} bounds {} loose {} worst {} checks {} holds {} latency {}]
        }
        dict with pairs $pair {
          dict set holds "$role $start -> $endpoint" 1
        }
      }
      LATENCY {
        lassign $fields - from to start endpoint
        dict with pairs "$from $to" {
          dict set latency "$start -> $endpoint" 1
        }
      }
    }
  }

  puts "Mode $label: [file tail $sdc] on [lindex $argv 0]"
  puts [format "%-12s %-12s %6s %15s %9s %11s %6s %6s %6s %7s  %s" from to paths "bound ns" "limit ns" "slack ns" checks holds cut latency result]
  foreach pair [lsort [dict keys $pairs]] {
    lassign $pair from to
    dict with pairs $pair {}
    set limit [expr {min($period($from), $period($to))}]
    set cut {}
    if {[dict exists $reached $pair]} {
      foreach key [dict keys [dict get $reached $pair]] {
        if {![dict exists $timed $pair $key]} {
          lappend cut [join $key " -> "]
        }
      }
    }
    set bound_text -
    if {[llength $bounds]} {
      set low [tcl::mathfunc::min {*}$bounds]
      set high [tcl::mathfunc::max {*}$bounds]
      set bound_text [format "%.3f" [expr {$high / 1000.0}]]
      if {$high - $low > $tolerance} {
        set bound_text [format "%.3f-%.3f" [expr {$low / 1000.0}] [expr {$high / 1000.0}]]
      }
    }
    set slack_text -
    if {$worst ne ""} {
      set slack_text [format "%.3f" [expr {$worst / 1000.0}]]
    }

    set result pass
    set problems {}
    if {[dict size $loose]} {
      set first [lindex [dict keys $loose] 0]
      lappend problems [format "%s bounded above the smaller period of %.3f ns, first %s at %s" [counted [dict size $loose] path] [expr {$limit / 1000.0}] $first [dict get $loose $first]]
    }
    if {[dict size $latency]} {
      lappend problems "[counted [dict size $latency] path] bounded without -ignore_clock_latency, first [lindex [dict keys $latency] 0]"
    }
    if {[dict size $checks]} {
      lappend problems "[counted [dict size $checks] path] timed by a plain clock check, first [lindex [dict keys $checks] 0]"
    }
    if {[dict size $holds]} {
      lappend problems "[counted [dict size $holds] path] with a hold check, first [lindex [dict keys $holds] 0]"
    }
    if {[llength $cut]} {
      lappend problems "[counted [llength $cut] pair] of start and end point with no timing at all, first [lindex $cut 0]"
    }
    if {[llength $problems]} {
      set result FAIL
      foreach problem $problems {
        lappend failures "$label $from -> $to: $problem"
      }
    }
    puts [format "%-12s %-12s %6d %15s %9.3f %11s %6d %6d %6d %7d  %s" $from $to [dict size $ends] $bound_text [expr {$limit / 1000.0}] $slack_text [dict size $checks] [dict size $holds] [llength $cut] [dict size $latency] $result]
  }
  if {![dict size $pairs]} {
    lappend failures "$label: no path between two asynchronous clocks, so nothing was checked"
  }
  puts ""
}

foreach failure $failures {
  puts "crossing_bounds: $failure"
}
if {[llength $failures]} {
  puts "crossing_bounds: FAIL"
  exit 1
}
puts "crossing_bounds: PASS"
