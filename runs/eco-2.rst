eco-2: the functional ECO of release 1.1 on release 1.0.1's routed database
===========================================================================

Release 1.0.1 ran the tunnel on the reset values of ``CONTROL`` and ``HOP_ID`` after a core
reset until the ring's reload landed (design review row 16). The change holds the grant
counter, the start of tunneled packets and the L1 machine until the flag ``cfg_loaded`` is set
(the specification's *Configuration after a core reset*). It is the patch
``eco/hold_config.patch``, which ``make eco-tree`` applies to a copy of ``rtl/`` and ``tb/`` in
``build/eco/tree``, and it went into the layout as a functional ECO (the specification's
*Functional ECO*).

Bench on the frozen RTL
-----------------------

The patched bench was run once on release 1.0.1's RTL, with a design file that pointed the RTL
at the frozen files and the bench at the patched one, through
``signoff run ... --only lock,design,bench``. Lock and design passed, and the bench failed in
all 10 runs. The power-on reset is a core reset, so every run failed its first grant::

    workload:    BENCH FAIL at 117.700 ns: first grant after a core reset 7.800 ns after the later release, expected 50.000 to 78.446 ns
    reduced:     BENCH FAIL at 133.300 ns: first grant after a core reset 21.800 ns after the later release, expected 50.000 to 91.246 ns
    capacity:    BENCH FAIL at 106.763 ns: grant on usb_credit_out after a core reset while ring_rst_n is still low
    resets:      BENCH FAIL at 149.550 ns: PCIe output packet that was never sent: 96573f6c12751a718a94501afed7005f

The core_reset run stops at its first fatal line, so each of its parts was also run alone with
the bench binary that sign-off built (``+test=core_reset +part=NAME``). Each part failed::

    alone:      BENCH FAIL at 2130.500 ns: usb_out beat 46.455 ns after the later release of core_rst_n and ring_rst_n, before the configuration can have loaded
    alone:      BENCH FAIL at 2167.550 ns: PCIe output 000000000000000045f82cec5b7aacf0, expected a packet of 2 DWs starting 0600acf0
    l1:         BENCH FAIL at 2119.550 ns: pcie_pm_l1_ack high 35.505 ns after the later release of core_rst_n and ring_rst_n, before the configuration can have loaded
    write:      BENCH FAIL at 4231.550 ns: PCIe output 0000000000000000f7ef00852bdaacf0, expected a packet of 2 DWs starting ...
    ring_held:  BENCH FAIL at 2610.500 ns: grant on usb_credit_out after a core reset while ring_rst_n is still low
    both:       BENCH FAIL at 9852.100 ns: grant on usb_credit_out after a core reset while ring_rst_n is still low
    usb_reset:  BENCH FAIL at 21033.300 ns: USB4 reset in the wait after a core reset PROTOCOL_ERRORS reads 1, expected 0
    ring_first_write: BENCH FAIL at 3137.550 ns: PCIe output ...bea5ed601ce0acf0, expected a packet of 740 DWs starting b90f2e4f
    ring_in_wait:     BENCH FAIL at 24837.550 ns: PCIe output e764...983df, expected a packet of 10 DWs starting 1a3800af

A "PCIe output ... expected" line is a packet of the far end that the frozen RTL checked
against HopID 1 and dropped, so that the next packet arrived in its place. The same frozen RTL
is kept as the fault ``tests/cases/eco_frozen_rtl.patch`` of ``signoff/tpa_top_eco.toml``, so
every sign-off run of the ECO shows the bench failing on it again.

Bench on the patched RTL
------------------------

``signoff run signoff/tpa_top_eco.toml --only lock,design,bench``: lock, design and bench
pass, 10 of 10 runs, 9.7 s of simulation against the 40 s budget. Coverage is 1,226 of 1,226
lines and 545 of 545 branches. Mutants: 30 of 30 overall (one proved equivalent) and 19 of 20
in control. The survivor is release 1.0.1's mutant 101 (the specification's *Surviving
mutants*). A first draw with the far-end model granting at ``usb_in_ready`` let mutant 9
(``reader_unpaid`` stuck at 0) survive, because that far end hid it. One USB4 reset of the
resets run now has a far end that is slow to grant, and the mutant fails there with
``1-segment packet started with 0 credits``.

The first grant after a core reset, from the later release of ``core_rst_n`` and
``ring_rst_n``, as the bench measured it:

.. list-table::
   :header-rows: 1

   * - Clocks
     - Core resets
     - Earliest
     - Latest
     - Window
   * - full mode
     - 24
     - 64.916 ns
     - 72.342 ns
     - 50 to 78.446 ns
   * - reduced mode
     - 3
     - 69.973 ns
     - 77.740 ns
     - 50 to 91.246 ns
   * - USB4 reset from 20 to 70 ns, full mode
     - 1
     - 86.615 ns
     - 86.615 ns
     - edge 5 after the USB4 release (14.4 ns after it)

Seven more faults of ``signoff/tpa_top_eco.toml``, each a one-line change kept in
``tests/cases/``, show that each new check of the bench can fail. All eight faults failed the
bench in the faults check (``8 of 8 items passed``, 225 s)::

    eco_fault_grant_sync_deep:    first grant after a core reset 91.717 ns after the later release, expected 50.000 to 91.246 ns
    eco_fault_flag_first_request: first grant after a core reset 39.800 ns after the later release, expected 50.000 to 78.446 ns
    eco_fault_send_ungated:       usb_out beat 38.200 ns after the later release ..., before the configuration can have loaded
    eco_fault_l1_ungated:         pcie_pm_l1_ack high 33.422 ns after the later release ..., before the configuration can have loaded
    eco_fault_grant_ungated_ring: grant on usb_credit_out after a core reset while ring_rst_n is still low
    eco_fault_grant_burst_halved: grant of 2 credits after a core reset, expected 3 or 4
    eco_fault_far_end_early:      far end granted before usb_in_ready rose or our first grant arrived

Not covered: ``ring_in_wait`` drives the ring reset at the two points that the interface
document defines (before ring edge 3, and more than 4 core_clk cycles after edge 4), not in
the band between them, where either outcome is allowed. Release 1.0.1's bench under ``tb/``
still passes on release 1.0.1's RTL with the regenerated vectors, which only gained four
localparams.

The physical ECO
----------------

The stage (``make eco-final``, ``flow/eco_functional.mk``) ran on release 1.0.1's
``6_final.odb`` as the frozen scripts build it, on 8 threads. Its steps were run one at a time
in a copy of the working tree, with the scripts of this commit but for two later report lines
in ``flow/eco_functional.tcl``, and the results were copied into the build folder that run
signoff-6 judged. Afterwards ``make eco-final NUM_CORES=12`` ran as one command in a fresh
clone of commit 27d5ca8, with release 1.0.1's database from the build folder and an empty ECO
folder. It took 68 minutes, met the same DRT-1231 stop and the same violation counts, and wrote
the same DEF, final netlist and synthesized netlist byte for byte, and the same SPEF but its
date, as the results that signoff-6 judged. Its GDS differs in bytes, and was not compared
further.

The netlists of the two syntheses were compared register by register. Random patterns found
26 differing inputs, and ABC's ``cec`` then proved the rest equal::

    proof round 1: differs at _74572_/D u_credit_link.link_state[2]/D
    proof round 2: differs at u_credit_link.pm_ack_level/D
    proof round 3: differs at u_credit_link.link_state[0]/D
    proof round 4: the other 21778 register inputs are equal (ABC cec)
    cones: 375 cells, 170 leaf nets

Yosys's own ``equiv_simple`` had called ``grant_step`` and ``tx_credit_ok`` equal in a first
try, and a SAT proof showed them different, so the stage uses ``cec``. Six flops have no name
in either netlist and were paired in creation order, and the merged top bit of the grant counts
is ``rx_grant_gray[6]`` in one netlist and ``grant_binary[6]`` in the other. The proof covers
every pair. The cone copy and placement took 55 s::

    ECO: new register u_registers.cfg_loaded$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_L)
    ECO: u_registers.cfg_loaded$_SDFFE_PN0P_: clock clknet_leaf_123_core_clk_regs, scan after u_encapsulator.queue\[607\]$_DFFE_PP_
    ECO: 376 cells added, 50 gates swept, 84237 fillers taken out and 84121 placed again, 734 of the start's fillers not in their old place
    ECO: 610 nets to route again

Every start cell was locked during placement, and the new cells moved at most 4.1 um from
where the script put them. All fillers were taken out and placed again by the flow's filler
placement, which gives untouched gaps the same cells under the same names. Keeping the old
fillers and filling only the gaps stacked new fillers on old ones (DPL-0033).

Routing, attempt 1 (the stage as committed). The first detailed route stopped on a pin of a
flop 60 um from any new cell::

    [ERROR DRT-1231] Pin u_usb_rx_fifo.g_entry\[5\].entry_data\[55\]$_DFF_P_/SE does not have access point

As the closing notes of the sign-off command describe, the stage then destroyed the wires of
that pin's net (``net6562``) as well and ran again::

    5_2_eco_functional_route_2: 611 nets without wires
    [INFO DRT-0199]   Number of violations = 1257.
    [INFO DRT-0199]   Number of violations = 471.
    [INFO DRT-0199]   Number of violations = 442.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    5_2_eco_functional_route_2: routed in 40.1 minutes with 0 DRC violations and 0 antenna violations

The router kept every other net's wires when it started, but it walked the whole die in its
first two passes (14 minutes each, as in a full route), and in its repair passes it rerouted
206 nets that the patch did not touch, next to the new pins. The frozen check counts 865 nets
rerouted, where the patch touches 660 and the router named one, so the ECO target of 661 is
missed (``signoff/pending``).

Routing, attempt 2. Every net with wires that was not to be routed (50,077 nets, 937,962
shapes) was made special in the database, with its shapes copied as special wires, so that the
router could not move it. The router then reached 57 violations at new pins whose access lay
under held M2 wires of 25 nets, two of them core_clk leaves, and it crashed when it wrote its
pin access back::

    [INFO DRT-0199]   Number of violations = 57.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)

So no routed database came of it. The closing notes report the same crash from a database and
route such held nets from the DEF instead.

Routing, attempt 3, outside the stage. The placed database was written as DEF, every held
net (50,076 nets, 937,837 shapes) was moved into the special nets with its shapes as special
wiring, a scratch session routed the rest from their guides on 4 threads, and the routed nets'
wiring was encoded back into the placed database. The 25 signal nets that attempt 2's router
named were freed as well. Three new cells sat under core_clk leaf wires that blocked their
output pins::

    Short srcs: net:clknet_leaf_184_core_clk_regs net:eco_41215

Those three were mirrored in place (FS to S, same box), and the second route ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    routed in 17.1 minutes
    spliced 638 nets, 22378 wire elements
    nets outside the route set that differ: 0

No held net changed. The frozen check then counted 687 nets rerouted (637 routed nets whose
wiring changed and the 50 removed ones), and sign-off's routing check found 6 violations on
M2 that the router had never seen, because they lie between held nets and the new cells or
routed nets (for example ``Short/M2: _31854_ and eco_32950 at 131.760 98.631 um``). Setup and
hold were those of release 1.0.1 (+32.2 ps, +4.7 ps). This attempt is not in the stage: its
scripts are not committed, the mirroring is not in ``flow/eco_functional.tcl``, and the held
nets that cross new cells must be found and freed before routing. With the nets that the
router names counted, its 687 would stay inside what the patch touches (660) and what the
router named (28), so it is the next attempt to put into the stage.

No round of the post-route ECO's timing repair found anything to repair. Sign-off slack before
and after, from runs signoff-5 and signoff-6:

.. list-table::
   :header-rows: 1

   * -
     - release 1.0.1
     - ECO
   * - setup SS, full and reduced
     - +32.2 ps
     - +32.1 ps
   * - setup TT / FF
     - +219.6 / +321.6 ps
     - +219.5 / +321.5 ps
   * - setup SS, shift
     - +1,808 ps
     - +1,806.6 ps
   * - hold SS / TT / FF
     - +17.9 / +10.8 / +4.7 ps
     - +17.5 / +10.5 / +4.7 ps
   * - wire length
     - 346,003 um
     - 349,066 um

Sign-off's equiv check proves every register and macro input of the ECO netlist equal to the
resynthesized netlist. Its rtl check, which compares the final netlist with the RTL, fails on
the ECO netlist::

    fail registers: 4884 of 10213 registers' next states differ from the RTL: u_decapsulator.desc_valid, ...
    note: 129 registers of the RTL have no partner: u_ingress_parser.r1_data[109], ...
    note: 58 registers of the final netlist have no partner: eco_16245, eco_16243, _74570_, _74571_, _74572_ and 53 more

The same check passes on the resynthesized netlist alone (``signoff/tpa_top_eco_synth.toml``,
10,357 of 10,357 registers) and on release 1.0.1's final netlist, and the gate-level bench
passes on the ECO netlist. The check fails to pair registers that equiv pairs, and then
compares random runs from start states that it cannot match. We list it as a fault of the
command (``signoff/pending``). Two trials on netlist-only databases of the ECO netlist, each a
3-minute run of the check, did not change the failure: with the four new buffers on the
outputs of the unnamed flops removed, and with the six unnamed flops and the merged grant bit
given the resynthesized netlist's names (125 RTL and 54 final registers still without a
partner). The ECO netlist itself, read the same way, fails as the layout does, so the cause
lies in the netlist and not in the layout. Scan shift (``tests/scan_shift.sh``) passes on the ECO layout with
10,064 flops in 16 chains, chain 3 now 603 long.
