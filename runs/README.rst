Runs
====

Each run that decided something has a record here. A run is named after the stage it reached
and its order, and its record names the commit whose RTL and scripts it used.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `place-1 <place-1.rst>`_
     - bddd3fd
     - detailed placement
     - +78.3 (full), +78.3 (reduced)
     - 0
     - not timed
     - not routed
     - not routed
     - 5,690 after synthesis
   * - `cts-1 <cts-1.rst>`_
     - 5bc0c1d
     - global route
     - +112.0 after the tree
     - 0
     - +6.1
     - 0
     - not routed
     - 50,582 standard cells
   * - `cts-2 <cts-2.rst>`_
     - 5f72dca
     - clock tree, placement parasitics
     - +129.7 after the tree
     - 0
     - +8.2
     - not routed
     - not routed
     - not measured
   * - `signoff-1 <signoff-1.rst>`_
     - 6538074 (flow), 4cbace3 (sign-off)
     - GDS and whole sign-off run
     - +83.3 (SS)
     - 0
     - -0.5 (FF)
     - 0
     - 0 (router and deck)
     - 7,674 standard cells
   * - `signoff-2 <signoff-2.rst>`_
     - c41f60f (flow), 4b04e4b (sign-off)
     - GDS and whole sign-off run, SIGNOFF PASS
     - +68.5 (SS)
     - 0
     - +4.3 (FF)
     - 0
     - 0 (router and deck)
     - 7,564 standard cells
   * - `eco-1 <eco-1.rst>`_
     - 03be164 (ECO scripts) on the layout of signoff-2
     - post-route ECO stage
     - +68.5 (SS), no repair
     - 0
     - +4.3 (FF)
     - 0
     - see the record
     - unchanged
   * - `signoff-3 <signoff-3.rst>`_
     - 73f6d55 to 03be164 (flow), 0fccf25 (sign-off)
     - clean rebuild to GDS with the ECO stage, whole sign-off run, SIGNOFF PASS
     - +32.2 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router and deck)
     - 7,564 standard cells
   * - `signoff-4 <signoff-4.rst>`_
     - 106f9eb
     - release run of release 1.0 on the layout of signoff-3, SIGNOFF PASS with ``--release``
     - +32.2 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router and deck)
     - 7,564 standard cells
   * - `signoff-5 <signoff-5.rst>`_
     - eb0ca0e
     - release run of release 1.0.1: clean rebuild in a fresh clone to GDS, hand-off views,
       SIGNOFF PASS with ``--release``
     - +32.2 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router and deck)
     - 7,564 standard cells
   * - `eco-2 <eco-2.rst>`_
     - 436684a (patch and ECO scripts) on the layout of signoff-5
     - functional ECO of release 1.1: cone copy, placement, detailed route of the changed
       nets, GDS
     - +32.1 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router); 865 nets rerouted against 661
     - 7,594 standard cells
   * - `signoff-6 <signoff-6.rst>`_
     - 436684a
     - sign-off of release 1.0.1's layout (PASS) and of the ECO layout (OPEN: rtl, goals)
     - +32.1 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router and deck)
     - 7,594 standard cells
   * - `eco-3 <eco-3.rst>`_
     - b7285a5, clean rebuild of release 1.0.1's layout in the build folder
     - functional ECO with every other net held in a scratch route, hand-off views, sign-off
       of the ECO layout (every check but rtl, which is open as a fault of the command)
     - +32.2 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router and deck); 690 nets rerouted against 691
     - 7,594 standard cells
   * - `eco-4 <eco-4.rst>`_
     - b7285a5 with the cones fix, then b39c748
     - functional ECO with the fixed cones script; the committed named list repeats its layout
       with one route; frozen and rtl checks only
     - +32.2 (stage's rounds)
     - 0
     - +4.7 (stage's rounds)
     - 0
     - 0 (router); 372 nets rerouted against 372
     - 7,581 standard cells
   * - `signoff-7 <signoff-7.rst>`_
     - ab44060, fresh clone, empty build folder, ``--release``
     - release run of release 1.1's candidate: release 1.0.1's layout SIGNOFF PASS; ECO layout
       31 checks passed, rtl failed (open as a fault of the command), so 1.1 is not declared
     - +32.2 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router and deck); 372 nets rerouted against 372
     - 7,581 standard cells
   * - `eco-5 <eco-5.rst>`_
     - 4e19ef9, aafda72
     - functional ECO of the mended patch (four defects at the ports and the wait after a
       core reset) with the scan-chain cut fixed; ``make signoff`` on aafda72: SIGNOFF PASS on
       both layouts (31 checks on the ECO's, rtl among them) and every own check
     - +32.3 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router and deck); 702 nets rerouted against 703
     - 7,586 standard cells
   * - `eco-6 <eco-6.rst>`_
     - 3486fe5, 07e3a3d
     - functional ECO of the patch with the L1, drop-count and status-copy mends;
       ``make signoff`` on 07e3a3d: SIGNOFF PASS on both layouts (31 checks on the ECO's)
       and every own check
     - +30.3 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router and deck); 1,760 nets rerouted against 1,762
     - 7,597 standard cells
   * - `eco-7 <eco-7.rst>`_
     - 9085611, 46a2f7c
     - functional ECO of the patch with the withdrawn-request and ring reset mends;
       ``make signoff`` on 46a2f7c, then the ECO's sign-off again with the renewed hand-off
       views: SIGNOFF PASS on both layouts (31 checks on the ECO's) and every own check
     - +30.8 (SS)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (router and deck); 1,791 nets rerouted against 1,794
     - 7,597 standard cells
