signoff-3: the closing run, SIGNOFF PASS on a clean rebuild
=============================================================

This run rebuilt the layout from an empty build folder, the ECO stage included, and passed
the whole sign-off run in full, reduced and shift at SS, TT and FF, and every own check.

How it was run
--------------

A fresh clone of commit 73f6d55 ran ``make final WORK=build/flow_be NUM_CORES=12``, from
synthesis to GDS. While the detailed route ran, the clone was moved to commit 75d2f8f, whose
synthesis, floorplan, placement, clock tree and routing inputs are the same byte for byte,
so the stages already built stood. The ECO stage then ran with the scripts of 03be164, which
75d2f8f holds. The stage hashes of every later commit up to the release commit match this
build. ``make handoff`` wrote the hand-off views, which were committed as 0fccf25, and at that
commit ``make signoff SIGNOFF_ARGS="--record --release"`` rebuilt the views (the same bytes),
ran every own check, and had its sign-off step refused::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command then ran on its own at the same commit, as ``signoff run
signoff/tpa_top.toml --out build/signoff -j 8 --record``, and ended::

    SIGNOFF PASS tpa_top: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in the clone, which has no locked folder beside it. The lock check
passed in the working checkout at the same commit. The figures went to ``runs/signoff.csv``
(commit 106f9eb). The flow took 79 minutes to GDS on 12 threads, 43 of them in detailed
routing, which ended with no violation.

ECO stage
---------

No mode needed a repair, so the routed database went to fill unchanged
(``5_2_eco.rpt``)::

    full, before: setup 32.2 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    full: no repair needed, database unchanged
    reduced, before: setup 32.2 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    reduced: no repair needed, database unchanged
    shift, before: setup 1767.1 ps (0 endpoints below 0), hold 4.7 ps (0 endpoints below 0)
    shift: no repair needed, database unchanged

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - setup at SS, full and reduced (ps)
     - +68.5
     - +32.2
   * - setup at SS, shift (ps)
     - +2,008
     - +1,808
   * - hold at FF, every mode (ps)
     - +4.3
     - +4.7
   * - clock slew at TT (ps)
     - 41.2
     - 41.3
   * - IR drop, VDD and VSS
     - 2.45%, 1.78%
     - 2.45%, 1.78%
   * - placed cells
     - 49,523
     - 49,466
   * - DRC and LVS
     - clean
     - clean, 77 of 384 windows
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - transmit capacity, mix A after mix B
     - not measured
     - 524
   * - power on the workload at TT (mW)
     - 123.5
     - 123.3

The worst setup path changed. In signoff-2 it ran from the PCIe transmit FIFO's full flag
into its entry clock gates (+68.5 ps); here it runs from the ingress parser's queue read
register into the transmit SRAMs (+32.2 ps). The RTL change of b5c0693 is in this buffer's
bank select, and the placement changed with the netlist. We did not trace which of the two
moved this path.

Own checks
----------

All ran to their end in ``make signoff`` at 0fccf25 and passed: the four-state reset check,
the scan shift of all 16 chains (10,063 scan flops), the clock report, the SLVT share (6.1%),
the floorplan check (the fixed outline, 53.1% at the floorplan and 55.8% placed), the crossing
bounds in every mode, the power grid check, the RTL clock mux check, the netlist clock mux
simulation, the LEF abstract check and the Liberty check. The path report below ran on the
sign-off run's reports.

.. list-table:: Clock report, from ``handoff/reports/clock_report.rpt`` (ps)
   :header-rows: 1

   * - clock
     - mode
     - skew SS / TT / FF
     - insertion SS / TT / FF
     - targets
   * - core_clk
     - full, reduced
     - 39.0 / 31.3 / 32.4
     - 246.2 / 191.2 / 168.2
     - 80 / 350
   * - pcie_clk
     - full
     - 28.6 / 20.2 / 21.1
     - 318.6 / 237.4 / 199.7
     - 80 / 420
   * - pcie_clk
     - reduced
     - 28.6 / 20.1 / 21.1
     - 324.3 / 239.9 / 200.9
     - 80 / 420
   * - usb_clk
     - full
     - 33.2 / 22.9 / 18.5
     - 334.1 / 240.4 / 192.8
     - 80 / 420
   * - usb_clk
     - reduced
     - 33.2 / 22.9 / 18.6
     - 343.1 / 245.5 / 195.9
     - 80 / 420
   * - ring_clk
     - full, reduced
     - 5.8 / 5.8 / 6.1
     - 95.2 / 72.7 / 61.7
     - 80 / none

The clock mux simulation switched each mux 808 times to reduced and 800 times to full over
eight seeds at each corner. The shortest pulses were 0.9955 ns at the pcie_clk mux output and
0.9836 ns at its leaf at SS, each equal to the steady clock's own shorter phase, and 1.5947 ns
and 1.5910 ns on usb_clk. Delays agreed with the timer's within 0.3 ps.

The Liberty check compared 1,382 port slacks in full and reduced and 1,414 in shift at each
corner, all within 9 ps of flat timing. The largest differences were setup at scan inputs in
shift at SS (7.5 ps) and at ``usb_in_data[100]`` (6.4 ps), where the model's ideal input edge
differs from the driver's. Against sign-off's own flat timing, with its derates and pessimism
removal, the models are up to 37.7 ps optimistic in full (``usb_out_ready`` setup) and
161.4 ps in shift (``scan_en`` setup), which the parent's on-chip variation must cover.

Worst paths and repair classes
------------------------------

Worst paths
~~~~~~~~~~~

These are the five worst setup paths at SS and hold paths at FF in each mode, taken from the sign-off run's reports, which hold the five worst of every path group. A path is SRAM if it starts or ends at a macro, crossing if its clocks come from different sources or it starts or ends in a crossing FIFO, port if it starts or ends at a port, and registers otherwise.

Mode full, setup at SS
^^^^^^^^^^^^^^^^^^^^^^

==========  ========================================  ===================================  ========  ========  =====
slack (ps)  start point                               end point                            launch    capture   class
==========  ========================================  ===================================  ========  ========  =====
+32.2       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_high.u_macro  core_clk  core_clk  SRAM
+41.1       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_high.u_macro  core_clk  core_clk  SRAM
+43.6       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_high.u_macro  core_clk  core_clk  SRAM
+46.2       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_high.u_macro  core_clk  core_clk  SRAM
+59.7       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_low.u_macro   core_clk  core_clk  SRAM
==========  ========================================  ===================================  ========  ========  =====

Mode full, hold at FF
^^^^^^^^^^^^^^^^^^^^^

==========  =======================================  =================================================  ========  ========  =========
slack (ps)  start point                              end point                                          launch    capture   class
==========  =======================================  =================================================  ========  ========  =========
+4.7        u_decapsulator.wr_data[69]$_DFFE_PP_     u_rx_buffer.banks[3].u_high.u_macro                core_clk  core_clk  SRAM
+5.2        u_decapsulator.wr_data[96]$_DFFE_PP_     u_rx_buffer.banks[2].u_high.u_macro                core_clk  core_clk  SRAM
+6.1        u_decapsulator.wr_data[125]$_DFFE_PP_    u_rx_buffer.banks[1].u_high.u_macro                core_clk  core_clk  SRAM
+6.2        u_encapsulator.queue[561]$_DFFE_PP_      u_encapsulator.queue[393]$_DFFE_PP_                core_clk  core_clk  registers
+6.5        u_pcie_port.rx_fifo_data[106]$_DFFE_PP_  u_pcie_rx_fifo.g_entry[5].entry_data[113]$_DFF_P_  pcie_clk  pcie_clk  crossing
==========  =======================================  =================================================  ========  ========  =========

Mode reduced, setup at SS
^^^^^^^^^^^^^^^^^^^^^^^^^

==========  ========================================  ===================================  ========  ========  =====
slack (ps)  start point                               end point                            launch    capture   class
==========  ========================================  ===================================  ========  ========  =====
+32.2       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_high.u_macro  core_clk  core_clk  SRAM
+41.1       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_high.u_macro  core_clk  core_clk  SRAM
+43.6       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_high.u_macro  core_clk  core_clk  SRAM
+46.2       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_high.u_macro  core_clk  core_clk  SRAM
+59.7       u_ingress_parser.queue_read$_SDFFE_PN0P_  u_tx_buffer.banks[3].u_low.u_macro   core_clk  core_clk  SRAM
==========  ========================================  ===================================  ========  ========  =====

Mode reduced, hold at FF
^^^^^^^^^^^^^^^^^^^^^^^^

==========  =======================================  =================================================  ========  ========  =========
slack (ps)  start point                              end point                                          launch    capture   class
==========  =======================================  =================================================  ========  ========  =========
+4.7        u_decapsulator.wr_data[69]$_DFFE_PP_     u_rx_buffer.banks[3].u_high.u_macro                core_clk  core_clk  SRAM
+5.2        u_decapsulator.wr_data[96]$_DFFE_PP_     u_rx_buffer.banks[2].u_high.u_macro                core_clk  core_clk  SRAM
+6.1        u_decapsulator.wr_data[125]$_DFFE_PP_    u_rx_buffer.banks[1].u_high.u_macro                core_clk  core_clk  SRAM
+6.2        u_encapsulator.queue[561]$_DFFE_PP_      u_encapsulator.queue[393]$_DFFE_PP_                core_clk  core_clk  registers
+6.5        u_pcie_port.rx_fifo_data[106]$_DFFE_PP_  u_pcie_rx_fifo.g_entry[5].entry_data[113]$_DFF_P_  pcie_clk  pcie_clk  crossing
==========  =======================================  =================================================  ========  ========  =========

Mode shift, setup at SS
^^^^^^^^^^^^^^^^^^^^^^^

==========  ===========  =======================================  =======  ========  ==============
slack (ps)  start point  end point                                launch   capture   class
==========  ===========  =======================================  =======  ========  ==============
+1808.0     scan_en      u_pcie_port.pcie_out_data[67]$_DFFE_PP_  usb_clk  pcie_clk  crossing, port
+1809.4     scan_en      u_pcie_port.pcie_out_data[89]$_DFFE_PP_  usb_clk  pcie_clk  crossing, port
+1809.5     scan_en      u_pcie_port.out_skid_data[94]$_DFFE_PP_  usb_clk  pcie_clk  crossing, port
+1809.5     scan_en      u_pcie_port.pcie_out_data[94]$_DFFE_PP_  usb_clk  pcie_clk  crossing, port
+1810.0     scan_en      u_pcie_port.pcie_out_data[75]$_DFFE_PP_  usb_clk  pcie_clk  crossing, port
==========  ===========  =======================================  =======  ========  ==============

Mode shift, hold at FF
^^^^^^^^^^^^^^^^^^^^^^

==========  =======================================  =================================================  ========  ========  =========
slack (ps)  start point                              end point                                          launch    capture   class
==========  =======================================  =================================================  ========  ========  =========
+4.7        u_decapsulator.wr_data[69]$_DFFE_PP_     u_rx_buffer.banks[3].u_high.u_macro                core_clk  core_clk  SRAM
+5.2        u_decapsulator.wr_data[96]$_DFFE_PP_     u_rx_buffer.banks[2].u_high.u_macro                core_clk  core_clk  SRAM
+6.1        u_decapsulator.wr_data[125]$_DFFE_PP_    u_rx_buffer.banks[1].u_high.u_macro                core_clk  core_clk  SRAM
+6.2        u_encapsulator.queue[561]$_DFFE_PP_      u_encapsulator.queue[393]$_DFFE_PP_                core_clk  core_clk  registers
+6.5        u_pcie_port.rx_fifo_data[106]$_DFFE_PP_  u_pcie_rx_fifo.g_entry[5].entry_data[113]$_DFF_P_  pcie_clk  pcie_clk  crossing
==========  =======================================  =================================================  ========  ========  =========

Hold buffers
~~~~~~~~~~~~

Hold repair names its buffers hold<N>. The routed database has 5,401 of them (5,401 BUFx2_ASAP7_75t_R). Each is placed by the pins that it drives, through any hold buffers after it, and one that drives pins of two kinds counts under the first in the table.

==============  =======  ===========
drives          buffers  pins driven
==============  =======  ===========
SRAM inputs     93       93
crossing FIFOs  3,864    3,631
elsewhere       1,444    1,255
total           5,401    4,979
==============  =======  ===========

The pins driven elsewhere belong mostly to these instances (flat cells by name pattern):

==============  ===========
instance        pins driven
==============  ===========
_<N>_           332
input<N>        331
u_encapsulator  129
u_usb_port      100
u_pcie_port     92
u_pcie_framer   74
==============  ===========

Static IR drop
~~~~~~~~~~~~~~

====  =========  ========  =============  ====================================  ========================================================
rail  drop (mV)  drop (%)  location (um)  instance                              nearest macro
====  =========  ========  =============  ====================================  ========================================================
VDD   17.17      2.45      (86.9, 46.3)   u_rx_buffer.u_descriptor_ram.u_macro  on u_rx_buffer.u_descriptor_ram.u_macro (fakeram7_64x28)
VSS   12.44      1.78      (86.9, 45.9)   u_rx_buffer.u_descriptor_ram.u_macro  on u_rx_buffer.u_descriptor_ram.u_macro (fakeram7_64x28)
====  =========  ========  =============  ====================================  ========================================================

The drop is taken against 0.70 V at the M1 pins of the voltage map.

What limits each class
~~~~~~~~~~~~~~~~~~~~~~

Setup at SS in full and reduced is limited by writes into the transmit SRAMs. The ingress
parser's ``queue_read`` register drives the write data selects of the banks through a tree
of four buffers (fanouts of 57, 99, 56 and 44), which takes 0.44 ns of the 0.94 ns period
before the path reaches ``wd_in`` of bank 3. The report lists only the five worst paths of
each group, all of them from ``queue_read``, so the crossing FIFOs' entry clock gates, which
limited signoff-2 at +68.5 ps, are now more than 59.7 ps from the bar. Ports have
their 50% and 40% budgets and at least +453 ps. In shift every path has 10 ns and the worst,
the scan enable, keeps 1.8 ns.

Hold at FF is limited by the SRAM write data and by the crossing FIFOs. The SRAMs ask 50 ps
of hold at every corner in their models, and their own clock buffers bring the capture edge
late, so 93 hold
buffers sit on SRAM inputs and the worst keeps +4.7 ps. The FIFO entries are clocked behind
their entry clock gates, later than the registers that write them, and 3,864 of the 5,401
hold buffers sit there.

The worst IR spot, 2.45% on VDD at (86.9, 46.3) um, is on the receive descriptor macro, which
sits between the strap columns over the macro row.

If the period shrank by 5%
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 0.894 ns the worst setup path would lose 47 ps and gain 1.4 ps of uncertainty, about
-14 ps. We would first duplicate ``queue_read`` in the ingress parser, one copy for each bank
of the transmit buffer, so that each copy drives a quarter of the loads and the buffer tree
loses levels. The crossing FIFOs' entry gates come next. They had +68.5 ps in signoff-2, which
would leave about +23 ps, and their enable can be decoded from the next write pointer a cycle
earlier. Hold does not depend on
the period. To cut the hold buffers we would balance the gated entry clocks against the
free ones in the tree, which would remove most of the 3,864 on the FIFO entries. The IR drop
follows the power, so 5% more current gives about 2.6%, still under 3%.

What was not run
----------------

The DRC deck ran on 77 of the die's 384 windows, as the sign-off command samples them. The
macros have typical timing views only. The layout was not rebuilt a second time from a fresh
clone of the release commit; the release run judged this build (run signoff-4).
