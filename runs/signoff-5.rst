signoff-5: the release run of release 1.0.1
============================================

This run built the layout from an empty build folder in a fresh clone of the release commit
eb0ca0e and judged it with the release bars. It ended ``SIGNOFF PASS`` with nothing open, and
every own check passed.

How it was run
--------------

The clone stood beside the locked folder, so the lock check ran. Its ``build`` was a link to
an empty folder. One command ran everything::

    make signoff NUM_CORES=12 SIGNOFF_ARGS=--release

In that order it ran the flow from synthesis to GDS with the ECO stage, ``make handoff``, the
sign-off command (``signoff run signoff/tpa_top.toml --out build/signoff -j 12 --release``)
and every own check. It took 122 minutes and ended without an error: 68 minutes for the flow,
58 of them up to the end of detailed routing, 19 for the hand-off views and their two reports,
16 for the sign-off command and 18 for the own checks.

The flow's inputs are the same as those of release 1.0, and so is the layout. The DEF and
the netlist equal those of signoff-3 byte for byte, and the SPEF differs only in its date.
Detailed routing took the same path to zero violations (14,279 after the first iteration,
1,536 after the second). The ECO stage found nothing to repair::

    full, before: setup 32.2 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    full: no repair needed, database unchanged
    shift, before: setup 1767.1 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    shift: no repair needed, database unchanged

The layout picture drawn from this run's GDS equals ``signoff-3.png`` byte for byte.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      18 of 18 items passed, 4 s
    PASS  slack        90 of 90 items passed, 194 s
    PASS  bench        17 of 17 items passed, 650 s
    PASS  gatesim      18 of 18 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS tpa_top: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the LEF, the twelve Liberty models, the three SDC files and the two reports
under ``handoff/`` equal to the ones this run built. The models and the clock mux report were
committed from the layout of signoff-3, and a second run of ``flow/handoff.sh`` on that layout
had written the same bytes. Of the run's 191 figures, all but the capacity figures and the
RTL simulation's run time equal signoff-3's, for example setup +32.2 ps at SS, hold +4.7 ps
at FF, 49,466 placed cells, 2.45% IR drop and 123.3 mW on the workload.

Own checks
----------

All ran to their end and passed::

    ABSTRACT PASS
    clock_report: PASS
    clock mux netlist: PASS
    XCHECK PASS 2000 samples
    scan_shift: PASS
    vt_share: PASS
    FLOORPLAN CHECK PASSED
    crossing_bounds: PASS
    grid_check: PASS
    clock mux: PASS
    transmit: lowest 524, first at hold 0, release delay 1, pad 1; capacity run 524
    receive: lowest 550, first at hold 7, release delay 10, pad 0; capacity run 550
    LIBERTY PASS: every port's worst setup and hold slack at most 0.05 ps optimistic and 2.0 ps pessimistic against flat timing

The ``XCHECK FAIL`` and ``BENCH FAIL`` lines in the log are the bad runs that those two checks
must see fail, and they did. The path report equals signoff-3's line for line.

Liberty models before and after
-------------------------------

The table gives each model's largest error against flat timing with the sign-off derates and
pessimism removal, as ``tests/liberty_check.tcl`` now measures it on this layout. The models of
release 1.0 were measured by the same script run on them outside ``make signoff``. A positive
figure is optimism, wrapper slack above flat slack.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - release 1.0, most optimistic (ps)
     - release 1.0, most pessimistic (ps)
     - release 1.0.1, most optimistic (ps)
     - release 1.0.1, most pessimistic (ps)
   * - full SS
     - +50.4 (``usb_out_ready`` setup)
     - -8.5
     - +0.002
     - -0.002
   * - full FF
     - +29.5 (``usb_out_ready`` setup)
     - -4.3
     - +0.002
     - -0.002
   * - reduced SS
     - +48.4 (``usb_out_ready`` setup)
     - -10.4
     - +0.002
     - -0.004
   * - reduced FF
     - +28.4 (``usb_out_ready`` setup)
     - -5.1
     - +0.002
     - -0.002
   * - shift SS
     - +183.1 (``scan_en`` setup)
     - -17.4
     - +0.006
     - -0.003
   * - shift FF
     - +106.3 (``scan_en`` setup)
     - -8.8
     - +0.004
     - -1.778 (``scan_en`` setup)

The bounds are 0.05 ps of optimism and 2.0 ps of pessimism, as the verification plan derives
them. The release 1.0 models miss them on 1,067 to 1,392 of the 1,374 or 1,408 slacks of each
pair. The signoff-3 record had put their optimism at 37.7 ps and 161.4 ps against sign-off's
own port slacks, a different reference from the wrapper delays of the integration notes,
which this check uses.

Capacity before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - figure (beats per 1,000 core cycles)
     - release 1.0
     - release 1.0.1
   * - ``bench_tx_beats_per_1000_cycles``
     - 550, mix A and mix B from power-on only
     - 524, lowest of every history
   * - ``bench_rx_beats_per_1000_cycles``
     - 611, mix A and mix B from power-on only
     - 550, lowest of every history
   * - mix A from full buffers, transmit and receive
     - not measured
     - 524 and 550
   * - mix A after mix B, transmit and receive
     - 524 and 550
     - 524 and 550
   * - offset sweep, lowest transmit and receive
     - not run
     - 524 and 550 over 1,562 histories

No figure of the layout moved, so the lower capacity figures come only from measuring the
worst history. The renewed ``runs/signoff.csv`` (commit 6dc83a0) was written by ``signoff run
--only bench --record`` before the release commit, so that the record check here compared
26 figures and held all of them.

What was not run
----------------

The DRC deck ran on the 77 of the die's 384 windows that the sign-off command samples. The
Liberty check's figures for release 1.0's models come from a run on signoff-3's layout outside
this run, which is the same layout. The offset sweep covers 1,562 histories, not every state
of the arbiters' priority toggles.
