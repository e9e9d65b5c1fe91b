eco-3: the functional ECO routed with every other net held
===========================================================

Run eco-2 routed the ECO's changed nets in the database, and the detailed router rerouted 206
untouched neighbours of the new pins, so the ECO's nets_rerouted target was missed (865 against
661). This run routes the changed nets in a scratch block in which every other net is special
wiring, as the ECO notes of ``signoff help closing`` describe, and writes their wiring back into
the database. It used the scripts of commit b7285a5.

How it was run
--------------

In the project's build folder, emptied first, on commit b7285a5::

    make handoff NUM_CORES=12

This built release 1.0.1's database with the frozen scripts (2 hours 24 minutes on this
machine, which routed about twice as slowly as the one of run signoff-5), applied the ECO stage
(``make eco-final``, 8 threads) and wrote the hand-off views. It is a working run, not a
release run. The patched RTL's synthesis had been built a little earlier in the same folder
from the same inputs, so the stage found it current.

The route
---------

``flow/eco_functional_export.tcl`` writes the placed ECO database as DEF with its global routes
and a geometry file (layer spacings, the new cells' boxes, their masters' pin and obstruction
shapes). ``flow/eco_functional_held.py scratch`` then moves every net outside the route set into
the special nets, with its wires as special wiring, so that the router sees them as fixed. It
frees a held net whose wires overlap a new cell's pin or obstruction or come closer to it than
the layer's spacing, since the router checks only what it routes, and it frees the 27 nets and
mirrors the 3 cells that earlier routes named (``flow/eco_functional_named.txt``)::

    held net _02148_ meets new cells u_registers.cfg_loaded$_SDFFE_PN0P_: freed
    held net _31854_ meets new cells eco_61225: freed
    held net _32101_ meets new cells u_registers.cfg_loaded$_SDFFE_PN0P_: freed
    held net net6147 meets new cells u_registers.cfg_loaded$_SDFFE_PN0P_: freed
    eco_72098 FS -> S
    held 50046 nets with 935082 shapes; route set 610 nets of the patch and 31 freed; 3 new cells mirrored

The first route ended clean, so the stage needed none of its two further attempts, and its
routes named nothing beyond the committed list::

    [INFO DRT-0199]   Number of violations = 648.
    [INFO DRT-0199]   Number of violations = 105.
    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    5_2_eco_functional_route_1: routed in 20.3 minutes with 0 DRC violations
    5_2_eco_functional_splice: spliced 641 nets, 22610 wire elements
    5_2_eco_functional_splice: routed yes, 0 antenna violations
    50696 nets; 641 in the route set, 640 of them changed; 0 nets outside the route set changed

Pin access took 6.5 minutes of the 20.3 and the peak memory was 9.4 GB. A working run of the
same scripts on the faster machine of the previous session took the same path (648, 105, 95, 8,
2, 2 and 0 violations) in 9.1 minutes. The last line is the compare step, which holds every
net outside the route set to its DEF entry in the placed database. Given a route list without
``u_rx_buffer.queue_head\[13\]``, one of the patch's nets, it failed as it should:

::

    50696 nets; 640 in the route set, 640 of them changed; 1 nets outside the route set changed
      changed outside the route set: u_rx_buffer.queue_head\[13\]
    (exit status 1)

The timing rounds of the post-route ECO found nothing to repair::


    full, before: setup 32.2 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    reduced, before: setup 32.2 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    shift, before: setup 1766.9 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)

Sign-off
--------

``signoff/tpa_top_eco.toml`` judged the layout in the same build folder (``signoff run ... -j 4``,
every check but rebuilt, which ran alone once the views under ``handoff/`` had been renewed
from this layout)::

    PASS  frozen       7 of 7 items passed, 307 s
    PASS  routing      5 of 5 items passed, 1460 s
    PASS  slack        90 of 90 items passed, 1733 s
    PASS  equiv        6 of 6 items passed, 3120 s
    PASS  gatesim      20 of 20 items passed, 3557 s
    OPEN  rtl          4 of 6 items passed, 3723 s
    PASS  drc          3 of 3 items passed, 4478 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row tpa_top_eco:goals:nets_rerouted: remove the row
    PASS  faults       8 of 8 items passed, 655 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF FAIL tpa_top_eco (not signed off): 29 passed; failed: goals; open: rtl; not applicable: antenna, levels; not run: rebuilt
    PASS  rebuilt      18 of 18 items passed, 6 s

The goals check failed only on the stale pending row, since nets_rerouted (690) now meets its
target of 691, and the row was removed. Its other seven items passed. A second run of frozen
and goals alone with the new pending list could not judge the goals, since the limits' goals
need the figures of a whole run, so the goals have not been seen passing in one run yet. The
DRC deck ran on 77 of the die's 384 windows, as the command samples them. The project's own checks on this layout (the ``make signoff`` list, run one after
the other by hand) passed::

    PASS  rtl          6 of 6 items passed, 357 s      (signoff/tpa_top_eco_synth.toml)
    XCHECK PASS 2000 samples
    SCAN PASS 16 chains                               (chain 3 now 603 flops)
    vt_share: PASS
    FLOORPLAN CHECK PASSED
    crossing_bounds: PASS
    grid_check: PASS
    clock mux: PASS                                   (and the netlist simulation of the hand-off report)
    transmit: lowest 524, first at hold 9, release delay 1, pad 1; capacity run 524
    receive: lowest 550, first at hold 7, release delay 10, pad 0; capacity run 550
    LIBERTY PASS: every port's worst setup and hold slack at most 0.05 ps optimistic and 2.0 ps pessimistic against flat timing

The rtl check still fails on the ECO netlist. Probe runs on netlist copies, made by hand in the
build folder and not committed, traced it to one link. The new flop joins scan chain 3 behind
``u_encapsulator.queue[607]``, so its scan input sits on that flop's output, a path that the
check's ``scan_en = 0`` holds dead. The ECO's own final netlist with that link undone (the new
flop a plain flop, ``queue[610]`` back on ``queue[607]``) passes the check, and so does a
rebuilt copy of the ECO netlist whose new flop keeps its scan input tied low. The same copy
with only the scan input connected fails with the ECO's exact figures. Tying every scan enable
of the netlist low does not help. We list it as a fault of the command in
``signoff/pending``. Leaving the flop out of the chain would weaken the design to suit the
check, so the layout stays as it is. A side-by-side Icarus run of the ECO netlist and the
resynthesized netlist, 5,000 core cycles of random inputs on every port from the same resets,
found no register or output that differed (10,204 registers compared, 6,597 of them toggled).
That run is evidence, not proof, and equiv's proof stands in.

The probe also found a fault in ``flow/eco_functional_cones.py``. Its random-pattern pass
reads the release netlist's unnamed flop ``_74568_`` with the values of the patched netlist's
``_74568_``, a different register, so 23 write-data inputs of the receive descriptor macro look
changed and never reach the proof. Their cones are copied although they are not needed. The
copy is correct (equiv proves every macro input of the ECO netlist equal to the resynthesized
netlist), but it adds 176 cells and 94 leaf nets to what the patch needs. With the fix, the
script copies 199 cells with 76 leaves and proves the other 21,801 inputs equal, and the
stage then places them and routes 315 nets of the patch and 5 held nets that meet new cells.
That ECO was routed in a separate build folder, with the fixed script and an empty named
list. It adds 200 cells and sweeps 41 gates. The stage's three routes went as follows::

    5_2_eco_functional_route_1: routed in 58.0 minutes with 18 DRC violations
    5_2_eco_functional_route_2: routed in 21.3 minutes with 1 DRC violations
    5_2_eco_functional_route_3: routed in 16.5 minutes with 0 DRC violations
    5_2_eco_functional_splice: spliced 331 nets, 11792 wire elements
    50529 nets; 331 in the route set, 331 of them changed; 0 nets outside the route set changed

The third route held 315 nets of the patch, the 5 held nets that meet new cells (``_02148_``,
``_31854_``, ``_32101_``, ``_33447_``, ``net6147``) and the 11 nets and one mirrored cell that
the first two routes named: ``net5470``, ``u_encapsulator.out_data\[68\]``, ``net5019``,
``_32469_``, ``_31914_``, ``_31855_``, ``_22327_``, ``_06624_``, ``_32581_``, ``net6409``,
``_33181_`` and the cell ``eco_72098``. Most of them are ones that eco-2 named as well. The
timing rounds, the hand-off views and the sign-off of that layout had not run when this
record was written, and none of that ECO is in this commit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * -
     - release 1.0.1 (signoff-5)
     - ECO, run eco-2 (signoff-6)
     - ECO, this run
   * - cells added / removed / moved
     - \-
     - 376 / 50 / 0
     - 376 / 50 / 0
   * - nets rerouted (target)
     - \-
     - 865 (661)
     - 690 (691)
   * - ECO stage time
     - \-
     - 68 minutes, 40 of them routing
     - 43 minutes after the synthesis, 20 of them routing, on a machine about twice as slow
   * - setup SS, full and reduced
     - +32.2 ps
     - +32.1 ps
     - +32.2 ps
   * - setup TT / FF
     - +219.6 / +321.6 ps
     - +219.5 / +321.5 ps
     - +219.6 / +321.6 ps
   * - setup SS, shift
     - +1,808 ps
     - +1,806.6 ps
     - +1,807.8 ps
   * - hold SS / TT / FF
     - +17.9 / +10.8 / +4.7 ps
     - +17.5 / +10.5 / +4.7 ps
     - +17.9 / +10.8 / +4.7 ps
   * - static IR drop, VDD
     - 2.45%
     - 2.45%
     - 2.45%
   * - wire length
     - 346,003 um
     - 349,066 um
     - 349,131 um
   * - placed cells
     - 49,466
     - 49,792
     - 49,792

.. image:: eco-3.png

``runs/eco-3.png`` draws the ECO layout from its GDS with the 376 new cells marked in yellow
(``make eco-picture``). Most of them lie in two clusters, at the credit link and at the receive
descriptor macro on the south edge, whose write data the ECO drives from copied cones.

Not run or not met
------------------

This is a working run in the project's build folder, not a release run. The rtl check stays
open as above. The fixed cones script and its smaller ECO are not in this commit. DRC was
judged on the 77 windows that the command samples.
