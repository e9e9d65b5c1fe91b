# Detailed route of the open nets in the scratch block that eco_functional_held.py writes: every
# other net is special wiring there, which the router treats as fixed and never changes

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

set special 0
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr special
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
set report [open $::env(ECO_REPORT) a]
puts $report "$::env(ECO_STEM): scratch block with $special special nets and $open_nets nets to route"

set max_clock_layer $::env(MAX_ROUTING_LAYER)
if {[env_var_exists_and_non_empty MAX_CLK_ROUTING_LAYER]} {
  set max_clock_layer $::env(MAX_CLK_ROUTING_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_clock_layer
read_guides $::env(ECO_SCRATCH_GUIDES)

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set drc_report $::env(ECO_SCRATCH_DRC)
file delete -force $drc_report
set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) {*}$route_args
set minutes [expr {([clock seconds] - $start) / 60.0}]

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
puts $report [format "%s: routed in %.1f minutes with %d DRC violations" $::env(ECO_STEM) $minutes $violations]
close $report
write_def $::env(ECO_SCRATCH_OUT)
if {$violations > 0} {
  puts "ECO scratch route has $violations violations"
  exit 1
}
