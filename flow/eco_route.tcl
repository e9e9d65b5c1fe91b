# Detailed routing after an ECO round. The round left the nets on changed cells without wires
# and gave them new global routes. The router's incremental mode, which keeps the other nets'
# wires, broke on this design's routed database: four hold buffers gave 1.36 million markers in
# its first pass, broken connections on untouched nets and a crash. So every signal net is routed
# again from its global route, as in the flow's own detailed routing.

source $::env(SCRIPTS_DIR)/util.tcl

set mode $::env(ECO_MODE)
set report [open $::env(ECO_REPORT) a]
read_db $::env(ECO_INPUT)

foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_2_eco_${mode}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 5 {*}$route_args

# Diode repair would need the incremental route again, so an antenna violation stops the stage
set antennas [check_antennas]
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
puts $report "$mode: routed with $violations DRC violations and $antennas antenna violations"
close $report
if {![design_is_routed] || $antennas > 0 || $violations > 0} {
  error "ECO routing in $mode is not clean"
}
orfs_write_db $::env(ECO_OUTPUT)
