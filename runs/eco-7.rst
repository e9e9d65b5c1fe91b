Run eco-7: the functional ECO with the withdrawn-request and ring reset mends
=============================================================================

Commits 9085611 (the mends, the bench and the faults) and 46a2f7c (the stage's route rules,
named list and targets), on which ``make signoff`` ran. The patch ``eco/hold_config.patch``
now also holds the mends of design review rows 33 and 34. The credit and link-state unit
notes a fall of its copy of the L1 request while the enter-L1 packet waits
(``enter_withdrawn``) and goes to the exit-L1 packet at the commit even if the request is
high again, so the new request waits for its own enter-L1 packet. The ring reset
synchronizer's output flop loses its asynchronous clear, so the ring node and the register
defaults take ``ring_rst_n`` at one ring_clk edge, and ``ring_out_valid`` falls one edge
later than before. ``make eco-final`` laid it out on release 1.0.1's routed database with 8
threads.

The patched bench
-----------------

The new checks were written from the interface document by a helper that did not write the
RTL, and each was run on the patch as it stood before these mends, where it failed:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - on the earlier patch
   * - l1_exit
     - request withdrawn and raised again while the enter-L1 packet waits for a credit,
       with a TLP of 5 to 200 DWs or a dip of 1 or 3 pcie_clk cycles between, credits
       granted at once or one packet at a time, both modes (12 cases)
     - all 12 fail, e.g. ``usb_out carried enter-L1, 61-DW TLP, expected enter-L1, exit-L1,
       61-DW TLP, enter-L1``
   * - ring
     - ring reset between edges with a flit, a read of ``HOP_ID`` and a write of
       ``CONTROL`` held in the node
     - ``ring flit 8102701001230456 held in the node as ring_rst_n fell did not leave at
       the first ring_clk edge, output 0/0000000000000000``

The bench's check that the node's output is quiet during a ring reset now starts at the
second edge, and ``switch_rates`` waits for ``usb_credit_in_valid`` to be low before it
switches, since a grant driven 50 ps before a mode switch was otherwise taken twice and
tripped the RTL assertion ``transmit_credits_bounded`` in the l1_exit run. On the mended
patch all twelve runs pass, each in under 2 seconds. The three new faults are caught:
``withdrawn_ignored`` by the l1_exit run, ``ring_node_async`` by the ring, resets and
core_reset runs, and ``ring_node_clear_kept`` by the crossing check.

A review of the change, given only the requirements, the plan and the diff, found no fault
in either mend. It simulated a directed bench of the PCIe port and the credit unit, with the
first credit swept in 0.113 ns steps around the request's dip in both modes (0 errors in
3,230 cases, 1,086 on the earlier patch), and a directed bench of the ring node. It noted
that a write answered at the first edge of a ring reset is undone at the next and never
reaches the core, which the interface now states, and that ``eco_frozen_rtl.patch`` had to
be made again for the new patched copy, which was done.

The stage
---------

Synthesis recodes ``link_state`` as before, but the withdrawn request changes the next-state
logic of all four recoded flops, so the expected list of changed registers in
``flow/eco_functional.mk`` now names ``link_state[0]`` to ``link_state[3]`` and
``enter_withdrawn``; the first build stopped on ``link_state[1]`` and ``link_state[3]``
until it did.

The routes took three builds. The first route of the new patch ran for 24 minutes and ended
with 46 violations, mostly shorts and end-of-line spacing on M2 in clusters of new cells near
x = 84, 120, 137 and 143 um. Its named list then held VSS, which stopped the next attempt,
because the script named a supply net as if it could be freed; supply nets now keep their
wires like clock nets, and a new cell under such a violation is mirrored. With the 16 named
nets and one mirror in the list, the second build's first route left 8 violations and its
second route 2, which no held net explained:

.. list-table::
   :header-rows: 1

   * - violation
     - cell
     - cause
   * - short on M2 between ``clknet_leaf_108_core_clk_regs`` and ``eco_41140``
     - ``eco_72219``, an ``OA21x2_ASAP7_75t_R``
     - input B lies under the leaf's M2 wire, with its double spacing, in both orientations
   * - short on M2 between ``eco_17833`` and ``eco_17835``
     - ``eco_43370``, an ``AO21x1_ASAP7_75t_R``
     - inputs A2 and B could not both be reached with every neighbouring wire held

No held wire lay over either cell on M1 to M3. The named list now frees such wires over a new
cell beside a violation that nothing else resolves, and failing that names the cell to move,
and the placement step places a moved cell again outside a hard blockage over its row, 2 um
to each side, with every other cell locked. Both cells went one row down::

    ECO: eco_43370 moved from 143802 106650 to 143802 106380
    ECO: eco_72219 moved from 120366 95040 to 120366 94770

With the 45 nets, one mirror and two moves in ``flow/eco_functional_named.txt``, the stage
ran again from committed files, and its first route was the last::

    registers and macros: 10253 in the release netlist, 10263 in the patched one, 10246 named alike
    random patterns: 142 register inputs differ
    proof round 4: the other 21651 register inputs are equal (ABC cec)
    731 cone cells copied, 397 leaf nets
    747 cells added, 390 gates swept, 84237 fillers taken out and 84094 placed again
    1354 nets to route again
    held 49308 nets with 914178 shapes; route set 1354 nets of the patch and 50 freed (0 of the named already in it); 1 new cells mirrored
    5_2_eco_functional_route_1: routed in 10.6 minutes with 0 DRC violations
    50721 nets; 1404 in the route set, 1398 of them changed; 0 nets outside the route set changed
    full, before: setup 30.8 ps (0 endpoints below 0), hold 4.8 ps (0 endpoints below 0)
    full: no repair needed, database unchanged

No timing round repaired anything in full, reduced or shift. The stage took 24 minutes, synthesis included.

Sign-off
--------

Before the whole run, ``--only frozen,goals,crossings,structure,equiv`` on this database
passed frozen, crossings (18 of 18), structure and equiv, with 747 cells added, 396 removed,
none moved and 1,791 nets rerouted against the bound of 1,794.

On commit 46a2f7c, with the stages already built, ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` took 70 minutes and ended with exit status 2. Release 1.0.1's layout
passed (``SIGNOFF PASS tpa_top: 28 passed``), and so did every own check on the ECO layout,
but the ECO's sign-off failed one check:

    SIGNOFF FAIL tpa_top_eco (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record
    fail handoff/lib/tpa_top_full_ff.lib: 59 entries differ from build/handoff/lib/tpa_top_full_ff.lib: tpa_top/core_rst_n/timing/rise_constraint/values (-35.43215 against -33.58323), ...

The committed hand-off views were still those of run eco-6's layout. The views that the run
had written in ``build/handoff`` were copied into ``handoff/``, and the ECO's sign-off ran
again alone, ``signoff run signoff/tpa_top_eco.toml --out build/signoff_eco -j 14
--record``, in 27 minutes::

    PASS  frozen       7 of 7 items passed
    PASS  crossings    18 of 18 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       22 of 22 items passed
    SIGNOFF PASS tpa_top_eco: 31 passed; not applicable: antenna, levels, record

The own checks of the first run passed on the same database and netlist::

    XCHECK PASS 2000 samples
    scan_shift: PASS
    vt_share: PASS
    FLOORPLAN CHECK PASSED
    crossing_bounds: PASS
    grid_check: PASS
    clock mux: PASS
    1562 histories
    transmit: lowest 524, first at hold 9, release delay 1, pad 1; capacity run 524
    receive: lowest 550, first at hold 7, release delay 10, pad 0; capacity run 550
    LIBERTY PASS: every port's worst setup and hold slack at most 0.05 ps optimistic and 2.0 ps pessimistic against flat timing

``--record`` renewed the ECO's figures in ``runs/signoff.csv`` and release 1.0.1's, which did
not change. This run was made in the working build folder, not from a fresh clone, so it is
no release run.

.. list-table:: Figures of the sign-off run on the ECO layout, against run eco-6
   :header-rows: 1

   * - figure
     - eco-6
     - eco-7
   * - cells moved, added, removed, resized
     - 0, 744, 393, 0
     - 0, 747, 396, 0
   * - nets rerouted (frozen check)
     - 1,760
     - 1,791
   * - placed cells
     - 49,817 and 18 macros
     - 49,817 and 18 macros
   * - setup slack, full and reduced
     - +30.3 ps at SS, +218.3 at TT, +320.7 at FF
     - +30.8 ps at SS, +218.7 at TT, +321.1 at FF
   * - setup slack, shift
     - +1,800.3 ps at SS
     - +1,802.3 ps at SS
   * - hold slack
     - +18.0 ps at SS, +10.9 at TT, +4.7 at FF
     - +18.0 ps at SS, +10.9 at TT, +4.8 at FF
   * - clock skew, clock slew
     - 32.9 ps, 41.3 ps
     - 32.9 ps, 41.3 ps
   * - static IR drop, power at TT
     - 2.45%, 123.4 mW
     - 2.45%, 123.4 mW
   * - first grant after a core reset
     - 64.9 to 73.8 ns (full), 70.0 to 77.7 ns (reduced)
     - 64.9 to 73.8 ns (full), 69.8 to 77.7 ns (reduced)
   * - coverage; mutants
     - 100% lines and branches; 29 of 30, 19 of 20
     - 100% lines and branches; 29 of 30, 19 of 20
   * - faults
     - 19 of 19
     - 22 of 22

The worst setup path is still ``u_ingress_parser.queue_read`` into a transmit buffer macro,
at +30.8 ps, and the worst hold path a decapsulator write into a receive buffer macro at
+4.8 ps. The first grant after a core reset stays inside its bounds of 78.5 and 91.3 ns.

The two survivors are those of run eco-6: mutant 13, ``rst_n`` of ``u_pcie_port.u_pm_sync``
stuck at 1 in the logic of ``u_pcie_tx_fifo.u_write_to_read.stage``, and mutant 101 in
control, ``u_credit_link.spend_valid`` stuck at 0 in the logic of
``u_encapsulator.link_state_settled``. Both are listed as weaknesses.

Not checked: the metastable window of the clocked synchronizer flops, the ring reset's new
one among them (design review row 27), and the partial reset of the PCIe and USB4 outputs as
their side resets fall (row 33), which zero-delay simulation cannot show. A moved cell's new
place was judged only by the route that followed.
CI in a fresh clone of commit 6b21578 with an empty ``HOME`` ended ``ci: 8 passed, 0 failed``
in 14.2 minutes.
