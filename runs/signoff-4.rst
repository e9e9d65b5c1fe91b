signoff-4: the release run of release 1.0
=========================================

This run judged the layout of run signoff-3 with the release bars, at commit 106f9eb, which
holds the figures that signoff-3 recorded. It ran in the same fresh clone, whose build folder
holds the layout built there from an empty folder, as ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--release``. The stage hashes matched the commit, so make rebuilt nothing from
synthesis to GDS. It then ran ``make handoff``, which wrote every hand-off view again, the
sign-off command with ``--release``, and every own check.

Sign-off
--------

::

    PASS  rebuilt      18 of 18 items passed, 4 s
    PASS  slack        90 of 90 items passed
    PASS  mutants      2 of 2 items passed, 1345 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tpa_top: 29 passed; not applicable: lock, frozen, antenna, levels, faults

With ``--release`` nothing may stand open, and ``signoff/pending`` is empty. Every one of the
185 figures equals signoff-3's but the RTL simulation's run time, so the record check held all
24 recorded figures. ``lock`` is not applicable in the clone, which has no locked folder beside
it; the lock check passed in the working checkout at the same commit. ``rebuilt`` found the
LEF, the twelve Liberty models, the three SDC files and the two reports under ``handoff/``
equal to the ones this run built.

Own checks
----------

Every own check ran to its end and passed, with the figures of signoff-3::

    XCHECK PASS 2000 samples
    scan_shift: PASS
    vt_share: PASS
    FLOORPLAN CHECK PASSED
    crossing_bounds: PASS
    grid_check: PASS
    clock mux: PASS
    LIBERTY PASS: every port's worst setup and hold slack within 9.0 ps of flat timing
    path_report: PASS

Within ``make handoff``, the LEF abstract check (``ABSTRACT PASS``), the clock report
(``clock_report: PASS``) and the clock mux netlist simulation (``clock mux netlist: PASS``)
passed too. The path report equals signoff-3's line for line, so the worst paths, the hold
buffers and the IR spot of ``runs/signoff-3.rst`` stand for this run as well. The make
command ended without an error.

What was not run
----------------

The layout was built once, in signoff-3's clone from an empty build folder at commit 73f6d55
and moved to later commits whose flow inputs are the same. It was not built a second time
from a fresh clone of 106f9eb. The DRC deck ran on 77 of the die's 384 windows.
