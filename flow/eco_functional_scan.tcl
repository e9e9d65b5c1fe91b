# Scan chain edits of the functional ECO

# Nearest rising-edge scan flop on a leaf net of the clock's tree
proc nearest_scan_flop {inst clock} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || !([string match clknet_leaf_*_${clock}_regs [$net getName]]
        || [string match clknet_leaf_*_${clock} [$net getName]])} {
      continue
    }
    if {[scan_successors [[$other findITerm QN] getNet]] eq ""} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 960 "No scan flop on a $clock leaf net"
  }
  return $best
}

# Does a net lead, through buffers only, to a scan input or a scan_out port?
proc reaches_scan_path {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_scan_path $output]} {
        return 1
      }
    }
  }
  return 0
}

# Does a net lead, through buffers only, to scan inputs and scan_out ports and nothing else?
proc only_scan_path {net} {
  set found 0
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
    set found 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set found 1
    } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      set output [[$load findITerm Y] getNet]
      if {$output eq "NULL" || ![only_scan_path $output]} {
        return 0
      }
      set found 1
    } else {
      return 0
    }
  }
  return $found
}

# The loads of a flop's output that carry its chain onward and nothing else. A buffer whose
# output also reaches functional loads stays where it is, and the cut is made behind it, so
# that moving a successor to another driver never moves a functional load.
proc scan_successors {net} {
  set successors {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      set output [[$load findITerm Y] getNet]
      if {$output eq "NULL" || ![reaches_scan_path $output]} {
        continue
      }
      if {[only_scan_path $output]} {
        lappend successors $iterm
      } else {
        lappend successors {*}[scan_successors $output]
      }
    }
  }
  return $successors
}

# Put a flop into a chain right after another; returns the nets whose pins changed
proc insert_after_in_chain {previous inst} {
  set net [[$previous findITerm QN] getNet]
  set successors [scan_successors $net]
  if {[llength $successors] != 1} {
    utl::error FLW 961 "[$previous getName] has [llength $successors] scan successors"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 962 "[$inst getName] has no output net"
  }
  set successor [lindex $successors 0]
  set cut [$successor getNet]
  $successor disconnect
  $successor connect $output
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $cut
  return [list $net $cut $output]
}
