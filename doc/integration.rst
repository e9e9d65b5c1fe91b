===============================
Sieradz-TPA integration notes
===============================

Sieradz-TPA (``tpa_top``) is one hard block of the dock controller, with the PCIe
controller on its west edge, the USB4 transport layer on its east edge, and clocks,
resets, the register ring and scan on its north edge. These notes give what the parent
design must provide and what it may rely on. The ports themselves are specified in the
*Sieradz-TPA interface* document.


Resets
======

A core or USB4 reset loses the state of the credit exchange. Our transmit credits go to 0
and we grant the far end afresh, while the far end would still count the credits of the
old exchange. So ``core_rst_n`` and ``usb_rst_n`` must each come with a reset of the path
at the far end. The two resets must overlap, and the far end must leave its path reset no
later than we leave ours, because our first grants leave 5 usb_clk edges after a USB4
release and a far end that is still in reset would lose them. Tunneled packets and grants
of the old path that are still in the transport layer must be discarded by that path reset.

The far end must not send us a grant before our USB4 side is out of reset, because we ignore
grants until then and the far end would count them as ours. Our USB4 side is out of reset
once ``usb_in_ready`` has risen or our first grant has arrived, so the far end sends its
first grant after the reset only after one of the two.

``pcie_rst_n`` goes with the reset of the controller's data-link layer. Whole packets in
both buffers survive it. The packet being received on ``pcie_in`` is lost, and so is what
has already left the receive buffer toward ``pcie_out``, at most 14 beats as the
specification derives. ``core_rst_n`` must come with a reset of the controller's data-link
layer as well, because it cuts packets on both PCIe streams. ``ring_rst_n`` can be used
alone at any time. It returns the registers to their reset values but leaves the tunnel
running with its last configuration, so firmware must write ``CONTROL`` and ``HOP_ID``
again after a ring reset. A ring reset that overlaps the wait after a core reset holds the
tunnel until the ring is released.

After a core reset the ring side sends the configuration it holds to the core again, and
the tunnel waits for it. We grant no credit and send no tunneled packet until the written
``CONTROL`` and ``HOP_ID`` are back in effect, so the far end can send as soon as it holds
our credits and nothing is checked against a default HopID. The first grant leaves 50 ns to
78.5 ns after the release in full mode and up to 91.3 ns in reduced mode. The far end's
200 ns wait of release 1.0.1 is no longer needed. The controller can send on ``pcie_in`` as
soon as it accepts, and those packets wait in the transmit buffer. The wait needs
``ring_clk`` running and ``ring_rst_n`` released, because the core learns that the
configuration has landed through the ring side. If ``ring_rst_n`` is released after
``core_rst_n``, the tunnel starts only after the ring's release, with the reset values.

Every reset is asynchronous and is released through the block's own synchronizers. Hold
each one low for at least two cycles of the slowest clock it reaches (20 ns for
``core_rst_n`` and ``ring_rst_n``), and keep the clocks that the mode uses running when a
reset is released.


Rate selects
============

``rate_sel_pcie`` and ``rate_sel_usb`` come from the dock's firmware-controlled clock
register. They are static for timing and are held by case analysis in each mode. Firmware
changes them only with both links idle and always both together, both to 0 for full mode
or both to 1 for reduced mode. A mix of the two is not a signed-off mode. Idle means that
no beat moves on any stream port and that both buffers are empty, for example with both
controllers quiet. Both input clocks of each mux must be running while its select changes,
because the mux stops the old clock on that clock's own falling edge before it starts the
new one. Both inputs run from power-up. Once a mux has settled, its unused input may stop
in full and reduced mode, and must run again before its select changes. Traffic may start
again 100 ns after the change, and the selects must then stay for at least 100 ns before
they change again. Each mux hands over between its inputs through synchronizers in both
clock domains, and a select that turns back within about 30 ns of its last change can find
both enables high for a few nanoseconds. The netlist simulation of the muxes saw pulses
down to 0.10 ns in that case.

The selects are not ring registers, so no reset of this block moves a clock mux.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Position on the north edge
   * - ``core_clk``
     - 1.0625 GHz
     - middle
   * - ``pcie_g4_clk``, ``pcie_g3_clk``
     - 500 MHz, 250 MHz
     - side by side near the west end
   * - ``usb_g3_clk``, ``usb_g2_clk``
     - 312.5 MHz, 156.25 MHz
     - side by side near the east end
   * - ``ring_clk``
     - 100 MHz
     - over the north-east corner

All clocks are asynchronous to each other. The two pins of each pair feed one clock mux,
and they are placed side by side so that both inputs of the mux have matched routes. The
parent should route each pair with matched lengths as well, so that pcie_clk and usb_clk
have the same insertion in both modes. Inside the block, insertion is at most 350 ps on
core_clk and 420 ps on pcie_clk and usb_clk, mux included, with 80 ps of skew in each
domain.

The parent balances its clock tree against our insertion delay, the latest arrival at a
register clock pin counted from our pin, mux included. Run signoff-3 measured it from the
final parasitics, and ``reports/clock_report.rpt`` of the hand-off gives every figure.

.. list-table:: Insertion delay at our registers in run signoff-3 (ps)
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
     - Skew at SS
   * - ``core_clk``
     - full and reduced
     - 246.2
     - 191.2
     - 168.2
     - 39.0
   * - ``pcie_g4_clk`` into pcie_clk
     - full
     - 318.6
     - 237.4
     - 199.7
     - 28.6
   * - ``pcie_g3_clk`` into pcie_clk
     - reduced
     - 324.3
     - 239.9
     - 200.9
     - 28.6
   * - ``usb_g3_clk`` into usb_clk
     - full
     - 334.1
     - 240.4
     - 192.8
     - 33.2
   * - ``usb_g2_clk`` into usb_clk
     - reduced
     - 343.1
     - 245.5
     - 195.9
     - 33.2
   * - ``ring_clk``
     - full and reduced
     - 95.2
     - 72.7
     - 61.7
     - 5.8

The port budgets count from the mean arrival of the port's clock at our port registers,
so the parent times the PCIe ports on the selected PCIe PHY clock and the USB4 ports on
the selected lane clock, each with our insertion delay as given by the Liberty models.
Every port is budgeted for a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. The PCIe
ports take 50% of the period (1.0 ns in full mode, 2.0 ns in reduced mode), the USB4
ports 40% (1.28 ns and 2.56 ns), and the ring, scan and test ports 5 ns.


Keep-out for the lane PLL loop filter
=====================================

The south-east corner of the block, one fifth of its width by one third of its height
(about 47 x 52 um at the first outline, fixed at RTL freeze), is kept free for the loop
filter of the USB4 lane PLL. It holds no cells of ours and no routing on M1 to M7, and our
power grid stops at its edge on every layer up to M7. Our M8 and M9 supply straps pass over
it. The parent places the loop filter there and must keep its own routing on M1 to M7 out
of it as well. Because of the keep-out, the USB4 pins lie on the east edge between the
keep-out and the north edge only.


Power
=====

The block's supply pins are ``VDD`` and ``VSS`` on its M9 straps, 3.2 um wide at a 40 um
pitch for each net, and on the M8 straps beneath them, as the LEF gives them. The block is
fed where the parent's grid lands on our M9 straps. The sign-off of the block models these
feeds as pads of 16 um on a 40 um grid for each net, so the parent must land on the M9
straps at least that densely. Static IR drop inside the block is held
within 3% on each rail, from those feed points to the cells, at the power of the
workload run with 3 mW for each 256x64 macro and 1 mW for each 64x28 macro.

The drops of the levels add, so the IR-drop limit of the chip is shared out between them.
Our 3% is the block's share. The parent's grid from the bumps to our M9 straps must stay
within the chip's total less our 3%. The macro rows draw about 3.3 W/mm2, the densest
current of the block, along the north and south edges.


Ring and scan
=============

The ring node has the node ID 1 and passes every flit on after exactly two ring_clk
cycles, so it adds two cycles to the ring's round trip. It has no back pressure.

The block has 16 scan chains, each inside one clock domain, on ``scan_in[15:0]`` and
``scan_out[15:0]``. In shift mode ``test_mode`` is 1, ``scan_en`` is free and every clock
runs at 100 MHz. With ``test_mode`` at 1 the clock muxes pass their first inputs, so the
PCIe chains run on ``pcie_g4_clk`` and the USB4 chains on ``usb_g3_clk``. ``test_mode``
is 0 in the functional modes.


Hand-off views
==============

``make handoff`` builds every view into ``build/handoff`` from the routed database that the
sign-off run judges. The LEF, the Liberty models, the SDC and the two reports are also kept
under ``handoff/`` in the repository, and the sign-off run holds them equal to the ones just
built. The GDS, the netlist and the SPEF are built only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``gds/tpa_top.gds``
     - the flow's final GDS. The SRAM macros ``fakeram_256x64`` and ``fakeram7_64x28``
       are black boxes in it, and the chip merges their own layout.
   * - LEF
     - ``lef/tpa_top.lef``
     - OpenROAD's abstract of the routed block. Signal pins are on M4 and M5 at the edges,
       obstructions cover M1 to M7 except the keep-out, and ``VDD`` and ``VSS`` are pins on
       the M8 and M9 straps only.
   * - Liberty
     - ``lib/tpa_top_MODE_CORNER.lib``, ``lib/tpa_top_MODE_CORNER_min.lib``
     - two timing models for each mode (full, reduced, shift) at SS and FF, written from
       the routed block with its extracted parasitics, the mode's clocks and case analysis,
       each in a session with one corner loaded. Every clock-to-output, setup and hold
       figure is measured on the flat block under the mode's sign-off constraints, with
       their derates and clock reconvergence pessimism removal. The first model is for
       setup and the ``_min`` model for hold.
   * - Netlist
     - ``netlist/tpa_top.v``
     - the final Verilog netlist, scan stitched
   * - SPEF
     - ``spef/tpa_top_CORNER.spef``
     - the flow's extraction of the final layout. The kit has one set of extraction rules,
       so the SS, TT and FF files are the same.
   * - SDC
     - ``sdc/tpa_top_MODE.sdc``
     - each mode's constraints as written out after they are read on the routed block, so
       that the port delays name the reference registers directly
   * - Reports
     - ``reports/clock_mux.rpt``, ``reports/clock_report.rpt``
     - the netlist simulation of both clock muxes at SS and FF, and the skew and insertion
       of every clock in full and reduced at SS, TT and FF

The models carry the block's clock insertion, its on-chip variation and its clock
reconvergence pessimism removal in their arcs. Each arc was measured on the flat routed
block under the sign-off constraints of its mode, that is 5% early and late derates on
cells and nets, 10% on the SRAM cells (whose views are typical only), propagated clocks,
and credit for the clock path that a port register shares with the register that the
port's budget counts from. The setup model gives the late clock-to-output delay, and
setup constraints from the late data path against the early capture clock. The ``_min``
model gives the early clock-to-output delay, and hold constraints from the early data
path against the late capture clock. Every figure counts from the clock at our pin.

The parent must therefore apply no derate and no further on-chip variation to the arcs of
the ``tpa_top`` instance (a derate of 1.0 on it), while its own cells and nets keep the
parent's derates. A derate on our arcs would count our variation twice, and the shared
clock path credit inside the block is already taken, since the parent cannot see that
path.

The port budgets count from the mean clock arrival A at our registers, so the parent times
each port on the clock at our pin with the delays below. B is the budget of the port and A
the figure of its clock in the table. The same A serves setup and hold.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup (``-max``)
     - Hold (``-min``)
   * - input
     - ``set_input_delay`` B + A
     - ``set_input_delay`` A
   * - output
     - ``set_output_delay`` B - A
     - ``set_output_delay`` -A

.. list-table:: Mean clock arrival A at our registers, counted from the clock edge at the input of a ``BUFx4_ASAP7_75t_R`` that drives our clock pin (ps)
   :header-rows: 1

   * - Clock at our pin
     - Budget clock
     - full SS
     - full FF
     - reduced SS
     - reduced FF
     - shift SS
     - shift FF
   * - ``core_clk``
     - core_clk
     - 209.1
     - 137.6
     - 209.1
     - 137.6
     - 209.1
     - 137.6
   * - ``pcie_g4_clk`` (full, shift), ``pcie_g3_clk`` (reduced)
     - pcie_clk
     - 280.7
     - 172.0
     - 284.4
     - 172.3
     - 272.7
     - 169.4
   * - ``usb_g3_clk`` (full, shift), ``usb_g2_clk`` (reduced)
     - usb_clk
     - 296.0
     - 171.9
     - 302.8
     - 173.9
     - 286.9
     - 167.6
   * - ``ring_clk``
     - ring_clk
     - 85.2
     - 54.5
     - 85.2
     - 54.5
     - 85.2
     - 54.5

The figures are those of the layout that the models were written from, measured as the
block's constraints measure them.

The PCIe and USB4 ports are timed on the selected mux input, ``pcie_g4_clk`` or
``pcie_g3_clk`` and ``usb_g3_clk`` or ``usb_g2_clk``, since the models know only the clocks
at the pins. In shift mode ``scan_en`` has a budget on each of the four clocks.

The figures hold for the specification's ``BUFx4_ASAP7_75t_R`` driver at every input and a
10 fF load at every output. The clock-to-output tables keep the slope over the load that
OpenROAD's timing model gives them. The setup and hold values of the inputs are single
figures, and they include the delay that our own input wiring adds to that driver beyond
the pin capacitance that the model lists (up to about 25 ps on the scan inputs). A slower
driver than a ``BUFx4_ASAP7_75t_R`` is not covered by them. Three kinds of arc are not
timed on the flat block and keep OpenROAD's nominal figures: the reset inputs, which are
bounded by ``set_max_delay`` from the port alone, the setup arcs of ``scan_out`` in the
functional modes, which are false paths there, and the clock tree arcs.

``tests/liberty_check.tcl`` times the models in a wrapper with these delays and no derate,
and the flat block with every derate of its constraints. Every port's worst setup and hold
slack in the wrapper lies between 0.05 ps above and 2.0 ps below the flat
figure, in every mode at SS and FF, as the specification's verification plan derives.
