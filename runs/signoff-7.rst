signoff-7: release run of release 1.1's candidate, commit ab44060 (not declared)
==================================================================================

This is the release run for release 1.1: a fresh clone of commit ab44060, the locked folder
beside it, and an empty build folder. Release 1.0.1's layout passed the sign-off command with
the release bars. The ECO layout failed them on the rtl check alone, which is open in
``signoff/pending`` as a fault of the command. Release 1.1 is therefore not declared.

How it was run
--------------

The clone stood beside the locked folder, whose files were copied in as ``DEVELOPERS.md``
says, so the lock check ran. Its ``build`` was a link to an empty folder. One command ran
everything::

    make signoff NUM_CORES=12 SIGNOFF_ARGS=--release

In that order it ran the flow from synthesis to GDS with the frozen scripts, the ECO stage
(``make eco-final``), ``make handoff``, the sign-off command on both layouts with ``--release``
(``-j 6`` each, side by side), the rtl run on the resynthesized netlist and every own check.
It took 4 hours 19 minutes and ended with exit status 2, because the ECO layout's sign-off
failed:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - flow to GDS, release 1.0.1's layout (detailed routing ended after 107)
     - 120
   * - ECO stage, synthesis of the patched RTL included (one scratch route of 15.8)
     - 35
   * - hand-off views and their two reports
     - 26
   * - sign-off of both layouts, side by side
     - 53
   * - rtl on the resynthesized netlist, then the own checks
     - 25

Release 1.0.1's DEF equals that of the working build of run eco-4 byte for byte, and so do the
ECO layout's DEF and netlist. The ECO's scratch route took the same path as in run eco-4
(387, 57, 47, 6, 2, 2 and 0 violations), named nothing beyond the committed list, and no held
net changed::

    5_2_eco_functional_route_1: routed in 15.8 minutes with 0 DRC violations
    50529 nets; 331 in the route set, 331 of them changed; 0 nets outside the route set changed

The timing rounds of the ECO stage found nothing to repair (setup 32.2 ps in full and reduced,
1,767.1 ps in shift, hold 4.7 ps).

Sign-off
--------

Release 1.0.1's layout (``signoff/tpa_top.toml``)::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS tpa_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1's ECO layout (``signoff/tpa_top_eco.toml``)::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      18 of 18 items passed, 8 s
    PASS  frozen       7 of 7 items passed, 261 s
    PASS  slack        90 of 90 items passed, 743 s
    PASS  equiv        6 of 6 items passed, 1384 s
    PASS  bench        18 of 18 items passed, 1900 s
    PASS  gatesim      20 of 20 items passed, 2120 s
    FAIL  rtl          4 of 6 items passed, 2351 s
            fail registers: 4884 of 10213 registers' next states differ from the RTL: ... [open: tool: ...]
            fail macros: 126 of 1274 macro inputs differ from the RTL: ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2364 s
    PASS  mutants      2 of 2 items passed, 2479 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 460 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL tpa_top_eco (not signed off): 31 passed; failed: rtl; not applicable: antenna, levels

The release bars let nothing stay open, so the rtl row of ``signoff/pending`` counts as a
failure here. Its figures are those of runs eco-3 and eco-4. This is the first run in which the
ECO's goals have been seen passing in one whole run: transmit and receive capacity 524 and 550
(at least 500), die area 36,470 um2, 0 cells moved, 200 added (at most 200), 41 removed (at
most 41) and 372 nets rerouted (at most 372). The committed hand-off views equal the built
ones (rebuilt, 18 of 18).

The resynthesized netlist against the patched RTL (``signoff/tpa_top_eco_synth.toml``,
``--only rtl``)::

    PASS  rtl          6 of 6 items passed, 257 s

Figures
-------

.. list-table:: Release 1.0.1 against the ECO layout, both from this run
   :header-rows: 1

   * - figure
     - release 1.0.1's layout
     - ECO layout
   * - cells added / removed / moved
     - \-
     - 200 / 41 / 0
   * - nets rerouted (target)
     - \-
     - 372 (372)
   * - ECO stage time
     - \-
     - 35 minutes with the synthesis, 15.8 of them in the scratch route
   * - setup SS / TT / FF (full, reduced)
     - +32.2 / +219.6 / +321.6 ps
     - +32.2 / +219.6 / +321.6 ps
   * - setup SS, shift
     - +1,808.0 ps
     - +1,808.1 ps
   * - hold SS / TT / FF, full
     - +17.9 / +10.8 / +4.7 ps
     - +17.9 / +10.8 / +4.7 ps
   * - static IR drop, VDD
     - 2.45%
     - 2.45%
   * - power on the workload (TT)
     - 123.3 mW
     - 123.4 mW
   * - placed cells
     - 49,466
     - 49,625
   * - standard cell area
     - 7,564 um2
     - 7,581 um2
   * - wire length
     - 346,003 um
     - 347,716 um
   * - first grant after a core reset (bench, full / reduced)
     - \-
     - 64.9 to 72.6 / 69.0 to 77.7 ns
   * - coverage, mutants
     - \-
     - 100% lines and branches; 100% of all mutants, 95% in control

The worst paths in full and reduced are setup at SS from ``u_ingress_parser.queue_read`` into the
transmit buffer's macro (+32.2 ps) and hold at FF from ``u_decapsulator.wr_data[69]`` into the
receive buffer's macro (+4.7 ps) (``tests/path_report.py``). The command's setup and hold
reports of every mode and corner name no new cell: neither an ``eco_`` cell nor the new flop
appears in them.

Own checks
----------

All ran on the ECO layout, its netlist and its views::

    XCHECK PASS 2000 samples                  (the run without resets fails, as it must)
    SCAN PASS 16 chains                       (10,064 scan flops, chain 3 of 603 with the new flop)
    vt_share: PASS                            (SLVT 6.2%)
    FLOORPLAN CHECK PASSED                    (55.9% placed)
    crossing_bounds: PASS
    grid_check: PASS
    clock mux: PASS                           (both broken muxes fail, as they must)
    transmit: lowest 524, first at hold 9, release delay 1, pad 1; capacity run 524
    receive: lowest 550, first at hold 7, release delay 10, pad 0; capacity run 550
    LIBERTY PASS: every port's worst setup and hold slack at most 0.05 ps optimistic and 2.0 ps pessimistic against flat timing

Picture
-------

``make eco-picture`` drew this run's ECO layout with its 200 new cells marked, and the picture
equals ``runs/eco-4.png`` byte for byte.

.. image:: eco-4.png

Not run or not met
------------------

The ECO layout did not end SIGNOFF PASS with the release bars, so release 1.1 is not declared.
The only failure is the rtl check, which ``signoff/pending`` gives as a fault of the command,
with equiv (the ECO netlist equal to the resynthesized netlist) and the rtl run on the
resynthesized netlist standing in, as above. DRC was judged on the windows that the command
samples. The ``make handoff`` step ran inside ``make signoff``, before the sign-off command,
as in run signoff-5.
