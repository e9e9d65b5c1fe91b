# Detailed routing of the nets that an ECO round left without wires. The router keeps every
# net that still has its wires and, in its first three passes, routes only the others.

source $::env(SCRIPTS_DIR)/util.tcl

set mode $::env(ECO_MODE)
set report [open $::env(ECO_REPORT) a]
read_db $::env(ECO_INPUT)

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_2_eco_${mode}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args

# Long rerouted nets can break the antenna rules again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
}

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
