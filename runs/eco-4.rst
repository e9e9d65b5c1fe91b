eco-4: the functional ECO with the fixed cones script
======================================================

Run eco-3 found that ``flow/eco_functional_cones.py`` copied the cones of 23 write-data inputs of
the receive descriptor macro that had not changed (176 cells that the patch does not need). This
run builds the ECO with the fixed script, finds which held nets its routes name, and repeats the
stage with those names committed, so that its first route is its last. It used commit b7285a5
with the script's fix and an empty ``flow/eco_functional_named.txt`` for the first build, and
commit b39c748 (the fix, the names and the targets) for the repeat. Both are working runs in
build folders of their own, not release runs.

How it was run
--------------

First build, in a work tree at b7285a5 with the fix applied and an empty named list::

    make handoff NUM_CORES=12

The build folder held release 1.0.1's database, rebuilt by the frozen scripts in the same way
as in run eco-3. The ECO stage took 2 hours, 1 hour 36 minutes of it in three scratch routes.
The hand-off views were written by the same command, and the clock report and the clock mux
netlist simulation ran by hand on the same database afterwards, since the session ended before
``make handoff`` reached them.

Repeat, in a work tree at b39c748 whose build folder held a copy of the same release 1.0.1
database::

    make eco-final NUM_CORES=8

The stage took 37 minutes, the synthesis of the patched RTL included, with one scratch route
of 16.2 minutes.

The cones
---------

The fixed script maps the leaf names of the patched netlist only, so every register of the
release netlist is read with its own values::

    registers and macros: 10253 in the release netlist, 10254 in the patched one, 10246 named alike
    random patterns: 3 register inputs differ
    proof round 1: differs at u_credit_link.link_state[0]/D u_credit_link.link_state[2]/D
    proof round 2: differs at _74572_/D
    proof round 3: differs at u_credit_link.pm_ack_level/D
    proof round 4: the other 21801 register inputs are equal (ABC cec)
    cones: 199 cells, 76 leaf nets

The stage copies 199 cone cells and adds the flop ``u_registers.cfg_loaded`` on
``clknet_leaf_123_core_clk_regs``, in scan chain 3 behind ``u_encapsulator.queue[607]``. It
sweeps 41 gates that drove only the replaced inputs and gives 315 nets global routes: 200 new
nets and 115 whose pins changed.

The routes
----------

With an empty named list, the first build needed all three attempts::

    5_2_eco_functional_route_1: routed in 58.0 minutes with 18 DRC violations
    5_2_eco_functional_route_2: routed in 21.3 minutes with 1 DRC violations
    5_2_eco_functional_route_3: routed in 16.5 minutes with 0 DRC violations
    50529 nets; 331 in the route set, 331 of them changed; 0 nets outside the route set changed

The first two routes named 11 held nets and one new cell (``eco_72098``, mirrored), which
``flow/eco_functional_named.txt`` now lists in the order in which they were named. With that
list the repeat's first route freed the same 16 held nets (5 that meet new cells and the 11
named) and mirrored the same cell::

    held 50189 nets with 940149 shapes; route set 315 nets of the patch and 16 freed (0 of the named already in it); 1 new cells mirrored; guides of 331 nets
    5_2_eco_functional_route_1: scratch block with 50191 special nets and 331 nets to route
    5_2_eco_functional_route_1: routed in 16.2 minutes with 0 DRC violations
    5_2_eco_functional_splice: eco_72098 mirrored to R180
    5_2_eco_functional_splice: spliced 331 nets, 11792 wire elements
    5_2_eco_functional_splice: routed yes, 0 antenna violations
    50529 nets; 331 in the route set, 331 of them changed; 0 nets outside the route set changed

The repeat's route took the same path as the first build's third route (387, 57, 47, 6, 2, 2
and 0 violations), and its routes named nothing beyond the committed list. Its final DEF,
netlist and resynthesized netlist equal the first build's byte for byte, and its SPEF differs
only in its date. The committed hand-off views are therefore those of the layout that the
committed scripts build. The GDS files differ in their header's time stamp, which was not
looked into further.

The timing rounds of the post-route ECO found nothing to repair in either build::

    full, before: setup 32.2 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    reduced, before: setup 32.2 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    shift, before: setup 1767.1 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)

Checks run on this layout
-------------------------

Only parts of the sign-off command ran here; the whole run is the release run of the same
layout. The frozen check, on the first build with run eco-3's exception list and on the repeat
with the list of commit b39c748::

    figures: cells_added=200 cells_removed=41 cells_resized=0 cells_moved=0 nets_rerouted=372
    fail listed: 9 frozen.except names that match no change: _74010_, _74011_, _74012_, _74013_, _74014_ and 4 more
    PASS  frozen       7 of 7 items passed, 136 s          (repeat, commit b39c748)

The nine names are the gates of the descriptor cones that the smaller ECO no longer sweeps.
The 372 nets are the 315 of the patch, the 41 removed ones and the 16 freed held nets, which
is the target that commit b39c748 sets.

The rtl check on the first build's netlist gave run eco-3's figures again::

    fail registers: 4884 of 10213 registers' next states differ from the RTL
    fail macros: 126 of 1274 macro inputs differ from the RTL
    note: 58 registers of the final netlist have no partner: _74568_, _74569_, _74570_, _74571_, _74572_ and 53 more

The new flop's scan input is still on ``u_encapsulator.queue[607]``'s output, which eco-3's
probes tied to this failure, so the pending row stands.

The hand-off reports::

    clock_report: PASS
    clock mux netlist: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * -
     - ECO, run eco-3
     - ECO, this run
   * - cone cells copied
     - 375
     - 199
   * - cells added / removed / moved
     - 376 / 50 / 0
     - 200 / 41 / 0
   * - nets rerouted (target)
     - 690 (691)
     - 372 (372)
   * - ECO stage time
     - 43 minutes after the synthesis, 20 of them routing
     - 37 minutes with the synthesis, 16.2 of them in the scratch route (repeat)
   * - setup in the stage's rounds, full and reduced / shift
     - +32.2 / +1,766.9 ps
     - +32.2 / +1,767.1 ps
   * - hold in the stage's rounds
     - +4.7 ps
     - +4.7 ps
   * - standard cell area
     - 7,594 um2
     - 7,581 um2

.. image:: eco-4.png

``runs/eco-4.png`` draws the first build's layout from its GDS with the 200 new cells marked
in yellow (``make eco-picture``). Most lie in a cluster around the new flop in the upper middle
of the core, at about (132, 105) um, and a smaller group about 45 um south of it. Run eco-3's
cluster at the receive descriptor macro on the south edge is gone.

Not run or not met
------------------

This is a working run, not a release run, and the sign-off command ran only its frozen and rtl
checks here. The rtl check stays open as in run eco-3.
