signoff-6: both layouts and the ECO's own checks, on commit 436684a
====================================================================

This run judged release 1.0.1's layout, release 1.1's ECO layout and the resynthesized
netlist with the scripts of commit 436684a, and recorded the ECO layout's figures in
``runs/signoff.csv``. It is a working run in the project's build folder, not a release run.

How it was run
--------------

::

    make signoff NUM_CORES=12 SIGNOFF_ARGS=--record

Release 1.0.1's database was already built and its stage hashes matched, so the flow did not
run again. The ECO stage's hash matched the results of run eco-2, which had been copied into
the build folder, so it did not run again either (see eco-2 for how those results were made).
``make handoff`` wrote the views of the ECO layout, the two sign-off runs followed one after
the other (``--record``), then the run on the resynthesized netlist and the own checks.

Sign-off
--------

Release 1.0.1's layout (``signoff/tpa_top.toml``), with its bench, which the change leaves
as it was::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        90 of 90 items passed, 456 s
    PASS  bench        17 of 17 items passed, 835 s
    SIGNOFF PASS tpa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of signoff-5, so the ``--record`` left its rows of
``runs/signoff.csv`` unchanged. Its hand-off views are no longer committed, since they follow
the ECO layout now, so ``rebuilt`` had nothing to judge.

Release 1.1's ECO layout (``signoff/tpa_top_eco.toml``)::

    PASS  rebuilt      18 of 18 items passed, 4 s
    PASS  frozen       7 of 7 items passed, 147 s
    PASS  slack        90 of 90 items passed, 497 s
    PASS  bench        18 of 18 items passed, 845 s
    PASS  equiv        6 of 6 items passed, 960 s
    PASS  gatesim      20 of 20 items passed, 1326 s
    OPEN  rtl          4 of 6 items passed, 1490 s
            fail registers: 4884 of 10213 registers' next states differ from the RTL: ...
    PASS  drc          3 of 3 items passed, 1493 s
    PASS  mutants      2 of 2 items passed, 1580 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 865 (at most 661)
    PASS  faults       8 of 8 items passed, 319 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tpa_top_eco (not signed off): 29 passed; open: rtl, goals; not applicable: antenna, levels, record

Both open items stand in ``signoff/pending`` (run eco-2 gives their causes). The resynthesized
netlist against the patched RTL (``signoff/tpa_top_eco_synth.toml``, ``--only rtl``)::

    PASS  rtl          6 of 6 items passed

.. list-table:: Release 1.0.1 against the ECO layout
   :header-rows: 1

   * - figure
     - signoff-5
     - signoff-6, ECO
   * - setup SS / TT / FF (full, reduced)
     - +32.2 / +219.6 / +321.6 ps
     - +32.1 / +219.5 / +321.5 ps
   * - setup SS, shift
     - +1,808 ps
     - +1,806.6 ps
   * - hold SS / TT / FF
     - +17.9 / +10.8 / +4.7 ps
     - +17.6 / +10.5 / +4.7 ps
   * - placed cells
     - 49,466
     - 49,792
   * - cell area
     - 7,564 um2
     - 7,594 um2
   * - wire length
     - 346,003 um
     - 349,066 um
   * - IR drop
     - 2.45%
     - 2.45%
   * - power on the workload
     - 123.3 mW
     - 123.4 mW
   * - first grant after a core reset (bench, full / reduced)
     - 7.8 / 21.8 ns, before the configuration
     - 64.9 to 72.6 / 69.0 to 77.7 ns
   * - credit loop, latest grant after a packet's last beat (full / reduced)
     - 3.15 / 2.4 ns
     - 1.55 / -1.6 ns

The credit loop figures moved because the first grant after power-on now comes about 60 ns
later, which shifts the traffic against the clocks. The patched bench gives 3.15 and 2.4 ns on
release 1.0.1's RTL. Both stay far inside the 18.4 ns budget.

Own checks
----------

All ran on the ECO layout, its netlist and its views.

::

    XCHECK PASS 2000 samples                  (ECO's resynthesized netlist; the run without resets fails, as it must)
    SCAN PASS 16 chains                       (10,064 scan flops, chain 3 of 603 with the new flop)
    vt_share: PASS                            (SLVT 6.2%)
    FLOORPLAN CHECK PASSED
    crossing_bounds: PASS                     (every mode, on the resynthesized netlist)
    grid_check: PASS
    clock mux: PASS                           (and the clock mux netlist simulation of the hand-off report)
    transmit: lowest 524 ...; capacity run 524 (1,562 histories on the patched bench)
    receive: lowest 550 ...; capacity run 550
    LIBERTY PASS: every port's worst setup and hold slack at most 0.05 ps optimistic and 2.0 ps pessimistic against flat timing

The whole command took 99 minutes: about 17 for the hand-off views and their two reports, 36
and 30 for the two sign-off runs, 3 for the run on the resynthesized netlist and 14 for the own
checks. Not run: the flow and the ECO
stage themselves (see above), and DRC beyond the 77 of 384 windows that the command samples.
