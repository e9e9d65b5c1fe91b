eco-1: the post-route ECO stage on the layout of signoff-2
============================================================

The ECO stage (``flow/eco_repair.tcl`` and ``flow/eco_route.tcl``, run by ``make eco``) was
run on the routed database of run signoff-2, ``5_2_route.odb`` of the flow at commit c41f60f,
with the scripts of the commit that adds this record. Each mode's round extracts the routed
wires, reads the mode's constraints with the slow and fast corners loaded, and repairs setup
and hold with the sign-off bars as margins.

On that layout
--------------

No round found anything to repair, so the database and the GDS stayed as they were::

    full, before: setup 68.5 ps (0 endpoints below 0), hold 4.3 ps (0 endpoints below 0)
    full: no repair needed, database unchanged
    reduced, before: setup 68.5 ps (0 endpoints below 0), hold 4.3 ps (0 endpoints below 0)
    reduced: no repair needed, database unchanged
    shift, before: setup 1966.3 ps (0 endpoints below 0), hold 4.3 ps (0 endpoints below 0)
    shift: no repair needed, database unchanged

The full and reduced figures equal sign-off's. In shift the round reads setup 42 ps worse
than sign-off's +2,008 ps, because it loads both corners in one session and the scan enable's
budget counts from a mean clock arrival that then mixes them. The difference is on the
pessimistic side, and 2 ns from the bar.

Changes through the stage
-------------------------

To see the stage change a layout, two rounds in mode full were run with a raised hold margin
on the same database.

.. list-table::
   :header-rows: 1

   * - hold margin
     - repair
     - nets without wires
     - incremental detailed route
   * - 12 ps
     - 471 ``BUFx2_ASAP7_75t_R`` inserted, none moved by legalization
     - 945
     - 527,344 markers at 30% of the first pass, stopped
   * - 6 ps
     - 4 ``BUFx2_ASAP7_75t_R`` inserted
     - 8
     - 1,363,668 markers after the first pass, then broken connections on untouched
       nets and a crash

The router's incremental mode keeps the wires of every net that still has them and routes
only the others in its first passes. On this database it reported markers by the hundred
thousand in the first third of the die, whatever the size of the change, and then::

    Error: checkConnectivity break, net pcie_in_data[54]
    Segmentation fault

``pcie_in_data[54]`` was not touched by the round. The routing session therefore routes every
signal net again from its global route, as the flow's own detailed routing does; the round
has already given the changed nets new global routes.

The routing session of the 6 ps round was then run as the stage now runs it: every signal
wire destroyed and the design routed again from its global routes, the four new nets with
the routes that the round gave them. On 4 threads it took 109 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    full: routed with 0 DRC violations and 0 antenna violations

A repair round in mode full on the rerouted database, with the same 6 ps hold margin, read::

    full, before: setup 71.8 ps (0 endpoints below 0), hold 5.5 ps (0 endpoints below 0)
    full: 2 cells inserted, 0 resized, 0 removed, 0 moved by legalization, 4 nets routed again

Routing every net again moves the parasitics of the whole design, so two endpoints fell
below the raised margin that the first round had not touched. At the stage's own margins,
the sign-off bars, the rerouted layout had no negative slack in mode full. The second pass
was not routed, and modes reduced and shift were not run on the rerouted database. A stage
that reroutes everything converges only while the repairs leave more margin than a reroute
moves; in this test the worst hold endpoint ended 0.5 ps under the margin.
