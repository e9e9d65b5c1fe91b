Run eco-5: the functional ECO of the mended patch
=================================================

Commits 4e19ef9 (the ECO stage and its goals) and aafda72 (hand-off views, goals, frozen-RTL
fault), on which ``make signoff`` passed. The patch ``eco/hold_config.patch`` holds the wait after a core reset and the mends of
four defects at the ports: ``pcie_pm_exit`` gated by the request, ``TX_PACKETS`` counting the
pushes that the transmit buffer accepts, one configuration update toggle for each register,
and core_clk reset synchronizers whose output flop has no asynchronous clear (design review
rows 23 to 30). ``make eco-final`` laid it out on release 1.0.1's routed database, built in
the same session by the frozen scripts, with 8 threads.

First build: a shared scan buffer
---------------------------------

The first build of this patch passed the frozen check but failed equiv on the 16 registers
``u_ring_node.ring_out_data[0..15]``, and the gate-level workload read ``FRAMING_ERRORS`` as
1,246. The new ring_clk flop ``u_registers.hop_id_toggle`` had joined the scan chain after
``u_ring_node.flit[49]``, whose output buffer ``place5935`` drives both the next scan input
(``u_registers.ring_status[4]``) and 30 gates of the ring read path. The chain edit took that
buffer as the chain's successor and moved its input to the new flop, so the read path
followed ``hop_id_toggle``. ``flow/eco_functional_scan.tcl`` now takes a buffer as the
successor only when everything behind it is scan path, and otherwise cuts the chain at the
scan input behind it. In the rebuilt database ``place5935`` still hangs on the output of
``flit[49]`` and drives the new flop's scan input and the read path, and the new flop drives
the scan input of ``ring_status[4]``.

The stage
---------

::

    registers and macros: 10253 in the release netlist, 10258 in the patched one, 10246 named alike
    random patterns: 27 register inputs differ
    proof round 6: the other 21768 register inputs are equal (ABC cec)
    335 cone cells copied, 152 leaf nets
    107 gates swept
    344 cells added, 107 gates swept, 84237 fillers taken out and 84181 placed again
    u_registers.hop_id_toggle$_SDFFE_PN0P_: clock clknet_leaf_13_ring_clk, scan after u_ring_node.flit\[49\]$_SDFF_PN0_
    581 nets to route again
    held 49998 nets with 933544 shapes; route set 581 nets of the patch and 15 freed (0 of the named already in it); 1 new cells mirrored
    5_2_eco_functional_route_1: routed in 8.8 minutes with 0 DRC violations
    50603 nets; 596 in the route set, 592 of them changed; 0 nets outside the route set changed
    full, before: setup 32.3 ps (0 endpoints below 0), hold 1.3 ps (0 endpoints below 0)
    full: no repair needed, database unchanged

The first route was the last: the routes named no net beyond the eight of
``flow/eco_functional_named.txt``. The stage took 18.8 minutes after the synthesis. No timing
round repaired anything (full, reduced and shift).

Sign-off
--------

``signoff run signoff/tpa_top_eco.toml -j 7`` on this database, with ``make handoff`` and the
release 1.0.1 run beside it. It passed 28 checks, among them frozen (placement: 111 allowed
changes; clock tree: 13), equiv, rtl, gatesim, crossings, bench (20 of 20), coverage, mutants
and drc. It failed four, each mended afterwards:

- rebuilt: the hand-off views were still being built. After they were copied into
  ``handoff/``, ``--only faults,goals,rebuilt`` passed rebuilt 18 of 18.
- goals: ``nets_rerouted`` measured 702 against a target of 596 that left out the 107 nets of
  the removed gates, which the frozen check counts as rerouted. The target is now 703.
- faults: ``tests/cases/eco_frozen_rtl.patch`` no longer applied to the patched copy. It is
  generated again as release 1.0.1's RTL against the patched copy's, and faults passed 12 of
  12 with it, ``reset_clear_kept`` among them.
- record: ``excepted_endpoints`` 26,830 against 26,850 in ``runs/signoff.csv``, which
  ``make signoff SIGNOFF_ARGS=--record`` renews.

rtl, open as a fault of the command since run eco-3, passed on this ECO netlist (6 of 6), so
its pending row is gone. Why it failed on the netlists of runs eco-3 and eco-4 was not found
again here; those netlists were not rebuilt.

Release 1.0.1's layout, built by the frozen scripts in the same session, passed
``signoff run signoff/tpa_top.toml`` with ``SIGNOFF PASS`` (29 passed).

Then, on commit aafda72 with the stages already built, ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` took 66 minutes: the hand-off views again, both sign-off runs one
after the other, the rtl run on the resynthesized netlist and every own check. It ended with
exit status 0::

    SIGNOFF PASS tpa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpa_top_eco: 31 passed; not applicable: antenna, levels, record
    scan_shift: PASS
    FLOORPLAN CHECK PASSED
    crossing_bounds: PASS
    grid_check: PASS
    clock mux: PASS
    LIBERTY PASS: every port's worst setup and hold slack at most 0.05 ps optimistic and 2.0 ps pessimistic against flat timing

``--record`` renewed the ECO's figures in ``runs/signoff.csv``. This run was made in the
working build folder, not from a fresh clone, so it is no release run.

.. list-table:: Figures of the sign-off run on the ECO layout
   :header-rows: 1

   * - figure
     - value
   * - cells moved, added, removed, resized
     - 0, 344, 111, 0
   * - nets rerouted (frozen check)
     - 702
   * - placed cells
     - 49,699 and 18 macros
   * - setup slack, full and reduced
     - +32.3 ps at SS, +219.7 at TT, +321.6 at FF
   * - setup slack, shift
     - +1,799.6 ps at SS
   * - hold slack
     - +17.9 ps at SS, +10.8 at TT, +4.7 at FF
   * - clock skew, clock slew
     - 34.0 ps, 41.3 ps
   * - static IR drop, power at TT
     - 2.45%, 123.4 mW
   * - first grant after a core reset
     - 64.9 to 72.3 ns (full), 69.5 to 77.7 ns (reduced)
   * - coverage; mutants
     - 100% lines and branches; 29 of 30 over all modules, 19 of 20 in control

Mutant 13, ``rst_n`` of ``u_pcie_port.u_pm_sync`` stuck at 1 in the logic of
``u_pcie_tx_fifo.u_write_to_read.stage``, survives: no test tells it apart, and it is listed
as a weakness.

``runs/eco-5.png`` draws the layout from the ECO's GDS with the 344 new cells marked
(``make eco-picture``).
