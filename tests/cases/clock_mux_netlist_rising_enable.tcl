# Bad input for tests/clock_mux_netlist.sh: the routed muxes with rising-edge enable flops
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {clock_mux\.u_enable[01]$} [$inst getName]]} {
    $inst swapMaster $master
    incr changed
  }
}
if {$changed != 4} {
  give_up "rising enable: $changed enable flops changed, expected 4"
}
