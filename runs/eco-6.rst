Run eco-6: the functional ECO with the L1, drop-count and status-copy mends
===========================================================================

Commits 3486fe5 (the ECO stage's targets and named nets) and 07e3a3d (hand-off views and the
split reset crossing entries), on which ``make signoff`` ran. The patch
``eco/hold_config.patch`` now also holds the mends of design review rows 28, 31 and 32:
``pcie_pm_l1_ack`` and ``pcie_pm_exit`` gated by the request and held low at the five
pcie_clk edges after each low sample, the drop and framing-error backlogs on the core reset,
and a ring_clk crossing reset synchronizer whose output flop has no clear, with the core's
snapshot cleared as a core reset ends. ``make eco-final`` laid it out on release 1.0.1's
routed database, built in the same session by the frozen scripts, with 8 threads.

The patched bench
-----------------

Every new check was first run on the patch as it stood before these mends, where it failed:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - on the earlier patch
   * - l1_exit
     - request low for 1, 2 and 3 pcie_clk cycles in L1, both modes
     - ``pcie_pm_exit high after pcie_clk edge 1 of a new L1 request, with no exit-L1, bad
       HEC or USB4 reset since it rose`` (the 1- and 2-cycle dips)
   * - resets
     - USB4 reset 4.25 to 25.25 ns after a bad last segment with 16 stored ones
     - ``HEC_ERRORS +1, RX_DROPS +1, expected +1 and +17, or +0 and +0`` from 7.25 ns on
   * - pcie_reset_count
     - PCIe reset 3.25 to 12.25 ns after a beat of four framing-error DWs
     - ``FRAMING_ERRORS +1, expected +4 or +0`` (+1 to +3 from 7.25 to 9.75 ns)
   * - core_reset
     - core reset 0.5, 2, 5 and 9 ns before the ring_clk edge at which a snapshot lands
     - ``FRAMING_ERRORS reads 4 during a core reset 0.5 ns before a snapshot lands, expected 8
       from that snapshot``

The review of the mends (design review, row 33 and the acknowledge's part of row 31) showed
that ``pcie_pm_l1_ack`` came back from an ended residency in the same way, so the port gates
and holds it too, and the l1_exit run checks it; that check failed on a port whose
acknowledge follows the level alone. On the mended patch all twelve runs pass, and each of
the seven new faults under ``tests/cases`` fails the bench or, for ``ring_reset_clear_kept``,
the crossing check.

The stage
---------

The first build of the new patch routed in three attempts. The first ended with 41
violations, 25 of them shorts on M2 in three clusters of new cells (around x = 75, 84 and
190 um), where held nets kept their wires across the new cells' pin access. Freeing the 20
held nets that it named left one violation, and freeing that net as well ended clean. The 21
nets joined ``flow/eco_functional_named.txt`` and the stage ran again from the start::

    registers and macros: 10253 in the release netlist, 10262 in the patched one, 10246 named alike
    random patterns: 138 register inputs differ
    proof round 6: the other 21655 register inputs are equal (ABC cec)
    730 cone cells copied, 396 leaf nets
    744 cells added, 388 gates swept, 84237 fillers taken out and 84059 placed again
    1342 nets to route again
    held 49338 nets with 916740 shapes; route set 1342 nets of the patch and 32 freed (0 of the named already in it); 0 new cells mirrored
    5_2_eco_functional_route_1: routed in 8.5 minutes with 0 DRC violations
    50721 nets; 1374 in the route set, 1369 of them changed; 0 nets outside the route set changed
    full, before: setup 30.3 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    full: no repair needed, database unchanged

The first route was the last. The stage took 18 minutes after the synthesis, and no timing
round repaired anything (full, reduced and shift). Most of the 730 cone cells are the input
multiplexers of the 98 snapshot flops, whose hold and clear changed.

Sign-off
--------

Before the whole run, ``--only frozen,goals,crossings,structure,equiv`` on this database
failed crossings on the reset entries: the command takes every source of an entry as a
crossing that the entry must cover, and the ring_clk and the pcie_clk and usb_clk entries
listed all four resets. Each now names only the resets that reach its synchronizers, and
crossings passed 18 of 18. ``make handoff`` then renewed the views, which were copied into
``handoff/``.

On commit 07e3a3d, with the stages already built, ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` took 70 minutes: the hand-off views again (equal to the committed
ones), both sign-off runs one after the other, the rtl run on the resynthesized netlist and
every own check. It ended with exit status 0::

    SIGNOFF PASS tpa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 88 s
    PASS  crossings    18 of 18 items passed, 173 s
    PASS  rtl          6 of 6 items passed, 858 s
    PASS  faults       19 of 19 items passed, 525 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tpa_top_eco: 31 passed; not applicable: antenna, levels, record
    XCHECK PASS 2000 samples
    scan_shift: PASS
    FLOORPLAN CHECK PASSED
    crossing_bounds: PASS
    grid_check: PASS
    clock mux: PASS
    LIBERTY PASS: every port's worst setup and hold slack at most 0.05 ps optimistic and 2.0 ps pessimistic against flat timing

``--record`` renewed the ECO's figures in ``runs/signoff.csv``. This run was made in the
working build folder, not from a fresh clone, so it is no release run.

.. list-table:: Figures of the sign-off run on the ECO layout, against run eco-5
   :header-rows: 1

   * - figure
     - eco-5
     - eco-6
   * - cells moved, added, removed, resized
     - 0, 344, 111, 0
     - 0, 744, 393, 0
   * - nets rerouted (frozen check)
     - 702
     - 1,760
   * - placed cells
     - 49,699 and 18 macros
     - 49,817 and 18 macros
   * - setup slack, full and reduced
     - +32.3 ps at SS, +219.7 at TT, +321.6 at FF
     - +30.3 ps at SS, +218.3 at TT, +320.7 at FF
   * - setup slack, shift
     - +1,799.6 ps at SS
     - +1,800.3 ps at SS
   * - hold slack
     - +17.9 ps at SS, +10.8 at TT, +4.7 at FF
     - +18.0 ps at SS, +10.9 at TT, +4.7 at FF
   * - clock skew, clock slew
     - 34.0 ps, 41.3 ps
     - 32.9 ps, 41.3 ps
   * - static IR drop, power at TT
     - 2.45%, 123.4 mW
     - 2.45%, 123.4 mW
   * - first grant after a core reset
     - 64.9 to 72.3 ns (full), 69.5 to 77.7 ns (reduced)
     - 64.9 to 73.8 ns (full), 70.0 to 77.7 ns (reduced)
   * - coverage; mutants
     - 100% lines and branches; 29 of 30, 19 of 20
     - 100% lines and branches; 29 of 30, 19 of 20

The worst setup path is unchanged in kind, ``u_ingress_parser.queue_read`` into a transmit
buffer macro at +30.3 ps, 2 ps less than before, and the worst hold path is still a
decapsulator write into a receive buffer macro at +4.7 ps. The first grant after a core reset
stays inside its bounds of 78.5 and 91.3 ns.

The two survivors are those of run eco-5: mutant 13, ``rst_n`` of ``u_pcie_port.u_pm_sync``
stuck at 1 in the logic of ``u_pcie_tx_fifo.u_write_to_read.stage``, whose proof did not
finish, and mutant 101 in control, ``u_credit_link.spend_valid`` stuck at 0 in the logic of
``u_encapsulator.link_state_settled``. Both are listed as weaknesses.

Not checked: the metastable window of the new ring_clk synchronizer flop (design review row
27), and the partial reset of the ring node and the USB4 grant output that the review found
(row 33). CI in a fresh clone of commit 658d4cd with an empty ``HOME`` ended
``ci: 8 passed, 0 failed`` in 14.0 minutes.
