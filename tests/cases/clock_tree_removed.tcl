# Bad input for tests/clock_report.tcl: the clock tree database with the ring_clk tree taken out,
# so every ring_clk sink hangs on the port's net again. The report must fail on ring_clk as 'no tree'.
#   openroad -no_splash -no_init -exit tests/cases/clock_tree_removed.tcl
#   tclsh tests/clock_report.tcl -report build/own_checks/cases/clock_tree_removed.rpt build/own_checks/cases/clock_tree_removed.odb

set results build/flow_be/results/asap7/tpa_top/base
set output build/own_checks/cases/clock_tree_removed.odb
read_db $results/4_cts.odb
set block [ord::get_db_block]
set root [[$block findBTerm ring_clk] getNet]

# Buffers of the tree, from the port down
set buffers {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# Sinks back on the port's net, then the buffers and their nets removed
set moved 0
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $buffers [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $root
      incr moved
    }
  }
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "ring_clk: [llength $buffers] buffers removed, $moved sinks on the port's net"

file mkdir [file dirname $output]
write_db $output
