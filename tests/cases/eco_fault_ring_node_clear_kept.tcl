# deliberate test bug: the output flop of the ring reset synchronizer gets back the asynchronous
# clear of its first stage, as in release 1.0.1, in the ECO layout's database. The crossing
# check must then find the raw ring reset reaching that flop.
set path build/eco/flow/results/asap7/tpa_top/base/6_final.odb
read_db $path
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster DFFASRHQNx1_ASAP7_75t_L]

foreach sync {ring} {
  set first [$block findInst "u_${sync}_rst_sync.stage\$_DFF_PN0_"]
  set output [$block findInst "u_${sync}_rst_sync.rst_out_n\$_DFF_P_"]
  if {$first eq "NULL" || $output eq "NULL"} {
    error "no reset synchronizer u_${sync}_rst_sync in $path"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$output findITerm $pin] getNet]
  }
  foreach pin {RESETN SETN} {
    dict set nets $pin [[$first findITerm $pin] getNet]
  }
  set location [$output getLocation]
  odb::dbInst_destroy $output
  set flop [odb::dbInst_create $block $master "u_${sync}_rst_sync.rst_out_n\$_DFF_PN0_"]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
}
write_db $path
