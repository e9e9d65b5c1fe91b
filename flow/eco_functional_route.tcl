# Detailed routing in the database of the nets without wires after a timing round that repaired
# something. The router keeps the other nets' wires but may route neighbours of the new pins
# again. Nets on the pins listed in ECO_EXTRA_NETS lose their wires as well.

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]

set handle [open $::env(ECO_EXTRA_NETS)]
set pins [split [string trim [read $handle]] \n]
close $handle
foreach pin $pins {
  set separator [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "No instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts $report "$::env(ECO_STEM): wires of [$net getName] removed for pin $pin"
  }
}

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts $report "$::env(ECO_STEM): $open_nets nets without wires"

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set drc_report $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 5 {*}$route_args
set minutes [expr {([clock seconds] - $start) / 60.0}]

# Diodes would need another route, so an antenna violation stops the stage
set antennas [check_antennas]
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
puts $report [format "%s: routed in %.1f minutes with %d DRC violations and %d antenna violations" \
  $::env(ECO_STEM) $minutes $violations $antennas]
close $report
if {![design_is_routed] || $antennas > 0 || $violations > 0} {
  error "ECO routing is not clean"
}
orfs_write_db $::env(ECO_OUTPUT)
