# Skew and insertion delay of each clock domain, per functional mode, at SS, TT and FF
# Usage: tclsh tests/clock_report.tcl [-report FILE] [-logs DIR] [-modes LIST] [DATABASE.odb [PARASITICS.spef]]
# tclsh runs one openroad session for each mode and corner in turn, which sources this file again.
# A mode is a name (constraints/tpa_top_NAME.sdc) or a constraint file.

set script [file normalize [info script]]
set domains {core_clk pcie_clk usb_clk ring_clk}
set corners {SS TT FF}

# Targets in ps; ring_clk has no insertion target
set skew_target 80
array set insertion_target {core_clk 350 pcie_clk 420 usb_clk 420}

# One session: a mode and a corner, so that a generated clock's latency comes from one corner only
if {[info exists ::env(CLOCK_REPORT_MODE)]} {
  set label $::env(CLOCK_REPORT_MODE)
  set constraints $::env(CLOCK_REPORT_SDC)
  set corner $::env(CLOCK_REPORT_CORNER)
  set database $::env(CLOCK_REPORT_DB)
  set parasitics $::env(CLOCK_REPORT_SPEF)
  set platform $::env(FLOW_HOME)/platforms/asap7

  foreach vt {L R SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
      lassign [split $family _] group date
      set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
      read_liberty $library
    }
  }

  # The SRAM macros have a typical view only, which stands in at every corner
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

  if {[catch {read_db $database} message]} {
    foreach clock $domains {
      puts "CLOCK_ERROR $label $corner $clock cannot read the database"
    }
    exit 1
  }
  set ::clock_tree_built 1
  read_sdc $constraints

  # Parasitics: the given SPEF, else extracted from the routing, else the flow's placement
  # estimate with clock wires on M5
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$parasitics ne ""} {
    read_spef $parasitics
    puts "CLOCK_PARASITICS read"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    puts "CLOCK_PARASITICS extracted"
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "CLOCK_PARASITICS estimated"
  }

  # Clock buffers between the domain's root and a sink; none means no tree was built
  proc buffer_depth {iterm} {
    set depth 0
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return $depth
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return $depth
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        incr depth
        set iterm [$inst findITerm A]
      } elseif {[string match ICG* $master]} {
        set iterm [$inst findITerm CLK]
      } else {
        return $depth
      }
    }
  }

  foreach clock $domains {
    set clock_object [get_clocks -quiet $clock]
    if {$clock_object eq ""} {
      puts "CLOCK_ERROR $label $corner $clock not defined by the constraints"
      continue
    }

    # A muxed clock is generated on the mux's output gate. Its source is the clock that reaches
    # the gate through the arcs that the mode's disabled arcs and case analysis leave live.
    set root [lindex [get_property $clock_object sources] 0]
    set gate -
    set mux -
    if {[get_property $clock_object is_generated]} {
      set gate [get_full_name $root]
      set mux [get_property $root arrival_max_rise]
      set masters {}
      set edges [[lindex [$root vertices] 0] in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {![$edge is_disabled_constraint] && [$edge sim_timing_sense] ne "none"} {
          foreach master [get_property [$edge from_pin] clocks] {
            lappend masters [get_name $master]
          }
        }
      }
      $edges finish
      set masters [lsort -unique $masters]
      if {[llength $masters] != 1} {
        puts "CLOCK_ERROR $label $corner $clock [llength $masters] clocks reach $gate ([join $masters {, }])"
        continue
      }
      if {![string is double -strict $mux] || abs($mux) > 1e6} {
        puts "CLOCK_ERROR $label $corner $clock no clock arrival at $gate"
        continue
      }
      set mux [format %.1f $mux]
      set root [lindex [get_property [get_clocks $masters] sources] 0]
    }
    set port [get_full_name $root]

    set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
    set latest -1e30
    set earliest 1e30
    set unmeasured 0
    set untreed 0
    set macros 0
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unmeasured
        continue
      }
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
      set iterm [sta::sta_to_db_pin $pin]
      if {[buffer_depth $iterm] == 0} {
        incr untreed
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macros
      }
    }
    set count [llength $sinks]
    if {$count == 0 || $unmeasured > 0} {
      puts "CLOCK_ERROR $label $corner $clock $unmeasured of $count sinks without a clock arrival"
    } elseif {$untreed > 0} {
      puts "CLOCK_ERROR $label $corner $clock no tree, $untreed of $count sinks without a clock buffer"
    } else {
      puts [format "CLOCK %s %s %s %s %s %d %d %s %.1f %.1f" $label $corner $clock $port $gate $count $macros $mux $earliest $latest]
    }
  }
  exit 0
}

# Driver: the sessions one after another, then the report against the targets
proc shown {path} {
  set root [pwd]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  if {[file pathtype $path] eq "relative"} {
    return $path
  }
  return [file tail $path]
}

# Paths on the command line count from the caller's folder, the rest from the project's root
set caller [pwd]
set report build/handoff/reports/clock_report.rpt
set logs build/own_checks/clock_report
set modes {full reduced}
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    -report {
      set report [file join $caller [lindex $argv [incr index]]]
    }
    -logs {
      set logs [file join $caller [lindex $argv [incr index]]]
    }
    -modes {
      set modes {}
      foreach mode [lindex $argv [incr index]] {
        if {[string match *.sdc $mode]} {
          set mode [file join $caller $mode]
        }
        lappend modes $mode
      }
    }
    default {
      lappend files [file join $caller $argument]
    }
  }
}
cd [file dirname [file dirname $script]]

# The final database once the flow has written it, the clock tree's until then
set results build/flow_be/results/asap7/tpa_top/base
set database [lindex $files 0]
if {$database eq ""} {
  set database $results/4_cts.odb
  if {[file exists $results/6_final.odb]} {
    set database $results/6_final.odb
  }
}
set parasitics [lindex $files 1]
if {$parasitics eq "" && [file exists [file rootname $database].spef]} {
  set parasitics [file rootname $database].spef
}
file mkdir $logs

set ::env(CLOCK_REPORT_DB) $database
set ::env(CLOCK_REPORT_SPEF) $parasitics
set labels {}
set failures {}
foreach mode $modes {
  set label $mode
  set constraints constraints/tpa_top_$mode.sdc
  if {[string match *.sdc $mode]} {
    set label [file rootname [file tail $mode]]
    set constraints $mode
  }
  lappend labels $label
  dict set sdc_files $label [shown $constraints]
  foreach corner $corners {
    set ::env(CLOCK_REPORT_MODE) $label
    set ::env(CLOCK_REPORT_SDC) $constraints
    set ::env(CLOCK_REPORT_CORNER) $corner
    set log $logs/${label}_$corner.log
    dict set session_logs $label $corner $log
    if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $script >& $log}]} {
      set status [lrange $::errorCode 2 end]
      if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        set status "exit status $status"
      }
      lappend failures "$label $corner openroad session failed ($status)"
    }
  }
}

set measured {}
set problems {}
set parasitics_sources {}
foreach label $labels {
  foreach corner $corners {
    set log [dict get $session_logs $label $corner]
    if {[catch {open $log r} file]} {
      continue
    }
    foreach line [split [read $file] \n] {
      set fields [split $line " "]
      switch -- [lindex $fields 0] {
        CLOCK {
          lassign $fields - mode corner clock port gate sinks macros mux earliest latest
          dict set measured $mode $corner $clock [list $port $gate $sinks $macros $mux $earliest $latest]
        }
        CLOCK_PARASITICS {
          lappend parasitics_sources [lindex $fields 1]
        }
        CLOCK_ERROR {
          lassign $fields - mode corner clock
          dict set problems $mode $corner $clock [join [lrange $fields 4 end]]
        }
      }
    }
    close $file
  }
}

# Figures against the targets
foreach label $labels {
  foreach clock $domains {
    foreach corner $corners {
      if {![dict exists $measured $label $corner $clock]} {
        set problem "not measured"
        if {[dict exists $problems $label $corner $clock]} {
          set problem [dict get $problems $label $corner $clock]
        }
        dict set rows $label $clock $corner [list problem $problem]
        lappend failures "$label $corner $clock $problem"
        continue
      }
      lassign [dict get $measured $label $corner $clock] port gate sinks macros mux earliest latest
      set skew [expr {$latest - $earliest}]
      set result pass
      if {$skew > $skew_target} {
        set result fail
        lappend failures [format "%s %s %s skew %.1f ps over %d ps" $label $corner $clock $skew $skew_target]
      }
      set target -
      if {[info exists insertion_target($clock)]} {
        set target $insertion_target($clock)
        if {$latest > $target} {
          set result fail
          lappend failures [format "%s %s %s insertion %.1f ps over %d ps" $label $corner $clock $latest $target]
        }
      }
      dict set rows $label $clock $corner [list port $port gate $gate sinks $sinks macros $macros mux $mux earliest $earliest latest $latest skew $skew target "$skew_target/$target" result $result]
    }
  }
}

# The report, which is also printed
set width [tcl::mathfunc::max 7 {*}[lmap label $labels {string length $label}]]
set text {}
lappend text "# Clock skew and insertion delay of tpa_top by mode, written by tests/clock_report.tcl"
lappend text ""
set phrases {}
foreach source [lsort -unique $parasitics_sources] {
  lappend phrases [dict get {read "from PARASITICS" extracted "extracted from its routing" estimated "estimated from the placement"} $source]
}
if {![llength $phrases]} {
  set phrases {"not read"}
}
set phrases [string map [list PARASITICS [shown $parasitics]] [join $phrases " and "]]
lappend text "Database [shown $database], parasitics $phrases."
lappend text "Constraints [join [lmap label $labels {string cat [dict get $sdc_files $label] " ($label)"}] {, }], every clock propagated."
lappend text "Liberty: the kit's NLDM cell views at [join [lrange $corners 0 end-1] {, }] and [lindex $corners end], and the SRAM macros' typical view at every corner."
lappend text ""
lappend text "Each mode and corner has an openroad session of its own. An arrival is the late rising clock"
lappend text "arrival at a register clock pin, with the derates that the constraints set, counted from the"
lappend text "clock port through its port buffer, the clock mux where there is one, and the tree. Every"
lappend text "register clock pin of the domain is counted, macro clock pins included. Skew is the latest minus"
lappend text "the earliest arrival, and insertion is the latest arrival. pcie_clk and usb_clk are generated on"
lappend text "the output gate of their mux, and their figures belong to the source clock that the mode"
lappend text "selects, listed below. The mux column is the arrival at that gate's output."
set targets {}
foreach clock $domains {
  if {[info exists insertion_target($clock)]} {
    lappend targets "$insertion_target($clock) ps on $clock"
  } else {
    lappend targets "none on $clock"
  }
}
lappend text "Targets: skew $skew_target ps in each domain, insertion [join $targets {, }]."
lappend text ""

lappend text "Summary (ps)"
lappend text [format "%-9s %-${width}s %-12s %-23s %-23s %s" clock mode source "skew [join $corners { / }]" "insertion [join $corners { / }]" target]
foreach clock $domains {
  foreach label $labels {
    set sources {}
    set skews {}
    set insertions {}
    foreach corner $corners {
      set row [dict get $rows $label $clock $corner]
      if {[dict exists $row problem]} {
        lappend skews -
        lappend insertions -
        continue
      }
      lappend sources [dict get $row port]
      lappend skews [format %.1f [dict get $row skew]]
      lappend insertions [format %.1f [dict get $row latest]]
    }
    if {![llength $sources]} {
      set sources -
    }
    set target $skew_target/-
    if {[info exists insertion_target($clock)]} {
      set target $skew_target/$insertion_target($clock)
    }
    lappend text [format "%-9s %-${width}s %-12s %-23s %-23s %s" $clock $label [join [lsort -unique $sources] /] [join $skews { / }] [join $insertions { / }] $target]
  }
}
lappend text ""

lappend text "Clock sources"
lappend text [format "%-${width}s %-9s %-12s %s" mode clock port "generated at"]
foreach label $labels {
  foreach clock $domains {
    set pairs {}
    foreach corner $corners {
      set row [dict get $rows $label $clock $corner]
      if {![dict exists $row problem]} {
        lappend pairs [list [dict get $row port] [dict get $row gate]]
      }
    }
    foreach pair [lsort -unique $pairs] {
      lappend text [format "%-${width}s %-9s %-12s %s" $label $clock {*}$pair]
    }
  }
}
lappend text ""

lappend text "Figures (ps)"
lappend text [format "%-${width}s %-9s %-6s %6s %6s %7s %9s %9s %7s %10s %7s  %s" mode clock corner sinks macros mux earliest latest skew insertion target result]
foreach label $labels {
  foreach clock $domains {
    foreach corner $corners {
      set row [dict get $rows $label $clock $corner]
      if {[dict exists $row problem]} {
        lappend text [format "%-${width}s %-9s %-6s %s" $label $clock $corner [dict get $row problem]]
        continue
      }
      dict with row {
        lappend text [format "%-${width}s %-9s %-6s %6d %6d %7s %9.1f %9.1f %7.1f %10.1f %7s  %s" $label $clock $corner $sinks $macros $mux $earliest $latest $skew $latest $target $result]
      }
    }
  }
}
lappend text ""

foreach failure $failures {
  lappend text "clock_report: $failure"
}
if {[llength $failures]} {
  lappend text "clock_report: FAIL"
} else {
  lappend text "clock_report: PASS"
}

puts [join $text \n]
if {[catch {
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $text \n]
  close $file
} message]} {
  puts "clock_report: cannot write [shown $report]: $message"
  puts "clock_report: FAIL"
  exit 1
}
if {[llength $failures]} {
  exit 1
}
