# Bad input for tests/clock_mux_netlist.sh: the routed muxes without their cross-coupling. Each
# request gate takes its select term on both inputs instead of the other input's enable.
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {clock_mux\.u_request[01]$} [$inst getName]]} {
    set select [[$inst findITerm A] getNet]
    set enable [$inst findITerm B]
    $enable disconnect
    $enable connect $select
    incr changed
  }
}
if {$changed != 4} {
  give_up "uncoupled: $changed request gates changed, expected 4"
}
