=======================
Sieradz-TPA interface
=======================

``tpa_top`` has the PCIe controller's data-link port on its west edge, the USB4 transport
port with its credit sideband on its east edge, and clocks, rate selects, resets, the
register ring and scan on its north edge. Every output is driven from a flop and every
input is captured straight into a flop, so the port budgets hold without logic outside
the port registers. This document gives everything that is seen at these ports and in the
registers. The packet formats, the segmentation and the drop rules are in the
*Sieradz-TPA specification*, sections *Data formats* and *Errors, drops and
resynchronization*.


Ports
=====

The top level has one parameter, ``FIFO_DEPTH``, which is 8 and must be even, from 6 to
12. All resets are active low.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (0.941 ns)
   * - ``pcie_g4_clk``
     - in
     - 1
     -
     - PCIe PHY clock for full mode, 500 MHz
   * - ``pcie_g3_clk``
     - in
     - 1
     -
     - PCIe PHY clock for reduced mode, 250 MHz
   * - ``usb_g3_clk``
     - in
     - 1
     -
     - USB4 lane clock for full mode, 312.5 MHz
   * - ``usb_g2_clk``
     - in
     - 1
     -
     - USB4 lane clock for reduced mode, 156.25 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``rate_sel_pcie``
     - in
     - 1
     - static
     - 0 selects ``pcie_g4_clk`` (full), 1 selects ``pcie_g3_clk`` (reduced)
   * - ``rate_sel_usb``
     - in
     - 1
     - static
     - 0 selects ``usb_g3_clk`` (full), 1 selects ``usb_g2_clk`` (reduced)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the whole tunnel
   * - ``pcie_rst_n``
     - in
     - 1
     - async
     - reset of the PCIe side
   * - ``usb_rst_n``
     - in
     - 1
     - async
     - reset of the USB4 side
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ring node and register defaults
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan, which bypasses both clock muxes to their first input
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and the clock gates' test enable, which must be 0 in full and
       reduced mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, read once the chains are stitched
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low in the RTL
   * - ``pcie_in_data``
     - in
     - 128
     - pcie_clk
     - data-link stream from the controller
   * - ``pcie_in_valid``
     - in
     - 1
     - pcie_clk
     - ``pcie_in_data`` holds a beat
   * - ``pcie_in_ready``
     - out
     - 1
     - pcie_clk
     - the adapter takes a beat
   * - ``pcie_out_data``
     - out
     - 128
     - pcie_clk
     - data-link stream to the controller
   * - ``pcie_out_valid``
     - out
     - 1
     - pcie_clk
     - ``pcie_out_data`` holds a beat
   * - ``pcie_out_ready``
     - in
     - 1
     - pcie_clk
     - the controller takes a beat
   * - ``pcie_pm_l1_req``
     - in
     - 1
     - pcie_clk
     - the controller asks for L1, a level held for the whole L1 residency
   * - ``pcie_pm_l1_ack``
     - out
     - 1
     - pcie_clk
     - the tunnel is in L1 on our side, a level
   * - ``pcie_pm_exit``
     - out
     - 1
     - pcie_clk
     - asks the controller to leave L1 after the far end's exit-L1 packet, a segment
       with a bad HEC or a USB4 reset, a level until ``pcie_pm_l1_req`` falls
   * - ``usb_in_data``
     - in
     - 128
     - usb_clk
     - tunneled packets from the transport layer
   * - ``usb_in_last``
     - in
     - 1
     - usb_clk
     - last beat of a tunneled packet
   * - ``usb_in_valid``
     - in
     - 1
     - usb_clk
     - ``usb_in_data`` holds a beat
   * - ``usb_in_ready``
     - out
     - 1
     - usb_clk
     - the adapter takes a beat
   * - ``usb_out_data``
     - out
     - 128
     - usb_clk
     - tunneled packets to the transport layer
   * - ``usb_out_last``
     - out
     - 1
     - usb_clk
     - last beat of a tunneled packet
   * - ``usb_out_valid``
     - out
     - 1
     - usb_clk
     - ``usb_out_data`` holds a beat
   * - ``usb_out_ready``
     - in
     - 1
     - usb_clk
     - the transport layer takes a beat
   * - ``usb_credit_in_valid``
     - in
     - 1
     - usb_clk
     - the far end grants us credits in this cycle
   * - ``usb_credit_in_count``
     - in
     - 7
     - usb_clk
     - number of credits granted, 1 to 64
   * - ``usb_credit_out_valid``
     - out
     - 1
     - usb_clk
     - we grant the far end credits in this cycle
   * - ``usb_credit_out_count``
     - out
     - 7
     - usb_clk
     - number of credits granted, 1 to 64, and 0 while valid is low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a flit arrives
   * - ``ring_in_data``
     - in
     - 64
     - ring_clk
     - incoming flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a flit leaves
   * - ``ring_out_data``
     - out
     - 64
     - ring_clk
     - outgoing flit, 0 while valid is low

``pcie_clk`` is the output of the PCIe clock mux, ``pcie_g4_clk`` when
``rate_sel_pcie`` is 0 and ``pcie_g3_clk`` when it is 1. ``usb_clk`` is the USB4 mux's
output in the same way. Every ``pcie_*`` stream and handshake port is timed on pcie_clk,
every ``usb_*`` port on usb_clk and every ``ring_*`` port on ring_clk.


Port timing
===========

Input and output delays count from the mean arrival of the port's clock at the port
registers, with minimum delays of zero. Every port is driven by a ``BUFx4_ASAP7_75t_R``
and loaded with 10 fF. Reset pins take the budget of the group their name belongs to, and
``core_rst_n`` that of the north edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Full
     - Reduced
     - Shift
   * - ``pcie_*``, west edge, 50% of the period
     - pcie_clk
     - 1.0 ns
     - 2.0 ns
     - 5.0 ns
   * - ``usb_*``, east edge, 40% of the period
     - usb_clk
     - 1.28 ns
     - 2.56 ns
     - 4.0 ns
   * - ``ring_*``, ``scan_*``, ``test_mode``, ``core_rst_n``, north edge
     - ring_clk or the chain's clock
     - 5.0 ns
     - 5.0 ns
     - 5.0 ns

The rate selects are static and held by case analysis in each mode, so they have no
delay. In shift every clock runs at 100 MHz and ``test_mode`` is 1.


Streams
=======

Valid and ready
---------------

The four 128-bit streams follow the same rules.

* A beat moves at a rising edge of the port's clock at which valid and ready are both
  high.
* Once the adapter raises an output valid, it holds valid, data and last unchanged until
  the beat moves.
* The adapter looks at input data and last only when a beat moves. It does not need valid
  to be held, but our testbench holds valid and data until the beat moves, as the
  controller and the transport layer do.
* Ready may be high while valid is low, and the adapter may lower ready without a beat
  having moved. No output depends on an input in the same cycle.
* Valid may go low between any two beats, also in the middle of a packet.

PCIe input
----------

``pcie_in`` carries the controller's data-link stream: STP tokens with their TLPs, SDP
tokens with their DLLPs, and IDL DWs, all DW aligned and in the format of the
specification. A packet may start at any DW position and span any number of beats. The
adapter lowers ``pcie_in_ready`` when the PCIe receive FIFO is full, for example when the
transmit buffer has no room for the next packet (a packet of S segments needs S free
slots). A DW that is not a token where a token is expected is counted as a framing error
and skipped.

Behind the FIFO the parser takes one beat in every core cycle. A beat waits only while the
slots of the packets that it starts are not yet free, while it fills its second or a later
buffer line (one cycle per line, see *Two descriptor pushes from one beat*), or while a
bank conflict, a full descriptor queue or a backlog of more than three framing errors
holds it up. A beat that starts no packet never waits for slots, however full the transmit
buffer is. Note that the slots of a stored packet count twice for up to two core
cycles after its descriptor is written, so near a full buffer a packet that starts in
those cycles can wait up to two cycles longer than its free slots alone would need.

For example, with pcie_clk at the core clock's frequency, as in the capacity run, and no
transmit credits, TLPs of 16, 8, 4, 2 and 1 slots that each start at DW 0 of a beat and are
each followed by eight IDL beats fill the last 31 free slots. Every beat holds at most one
line and none of them waits, so the adapter takes one beat per cycle and ``pcie_in_ready``
stays high from the first beat to the last.

PCIe output
-----------

``pcie_out`` carries the packets received from the far end, unchanged and with their
token DWs. Every packet starts at DW 0 of a beat. In the beat that holds a packet's last
DW, the DWs after it are IDL (zero), and beats of IDL alone are not sent, so valid is low
between packets when nothing is waiting. Packets come out in the order in which their
first segments arrived on ``usb_in``, less those that were dropped.

For example, a DLLP is one beat with the DLLP in DW 0 and DW 1 and zeros in DW 2 and
DW 3. A TLP of 150 DWs is 38 beats, and the last holds its DWs 148 and 149 in DW 0 and
DW 1.

USB4 input
----------

``usb_in`` carries tunneled packets. Each starts at DW 0 of a beat with its header DW, its
payload follows in the next DWs, and ``usb_in_last`` is high on its final beat. The unused
DWs of the final beat are ignored. The far end must keep within the credits that we
granted. While it does, ``usb_in_ready`` stays high in full and reduced modes, apart from
resets, because the core takes beats faster than usb_clk brings them. A tunneled packet
that fails a check is dropped as the specification states. Every segment gives its credit
back, except one that arrived when the far end held no credit.

USB4 output
-----------

``usb_out`` carries tunneled packets in the same layout, with ``usb_out_last`` high on the
final beat and zeros in the unused DWs of that beat. The header carries the transmit HopID
of the ``HOP_ID`` register, the first and last segment marks, the kind, the payload
length and the HEC. Packets leave in the order in which they started on ``pcie_in``. A
requested link-state packet goes out ahead of any stored packet that has not started,
and never inside a PCIe packet's segments. The adapter starts a PCIe packet only when it
holds credits for all its segments, and its segments then leave without waiting for
credits, subject only to ``usb_out_ready``.

The example of a 600-byte TLP in the specification leaves as three tunneled packets of 17,
17 and 6 beats with the headers 0x0030_403E, 0x0020_4069 and 0x0028_1664 when the transmit
HopID is 1.


Credit sideband
===============

Credits
-------

One credit is one tunneled packet of up to 64 payload DWs. Every tunneled packet spends
one credit, link-state packets included. The sideband has no ready, and a grant is one
cycle with valid high.

``usb_credit_out_valid`` is high for one usb_clk cycle for each grant, with the number of
credits on ``usb_credit_out_count`` (1 to 64). The count is 0 while valid is low, and
grants may come in consecutive cycles. We grant a credit for every receive slot that the
framer frees, for every dropped segment that arrived with a credit, and for every
link-state packet that has been consumed. At any time the credits granted since the last
core or USB4 reset, less the segments received, are at most 64.

``usb_credit_in_valid`` and ``usb_credit_in_count`` bring the far end's grants. The adapter
takes every grant in the cycle that it arrives, except while the USB4 side is in reset,
when grants are ignored. The far end must not hold more than 64 of our credits
outstanding, and the outcome beyond that is not specified. The far end must grant each
credit as its slot frees, without holding it back for a batch.

Timing
------

A freed receive slot's grant leaves on ``usb_credit_out`` within 2 core cycles and 4
usb_clk cycles, against a budget of 6 core cycles and 4 usb_clk cycles. At the ports, all
credits of a packet leave within 6 core cycles and 4 usb_clk cycles after the packet's
final beat moves on ``pcie_out``, because its slots are freed before that beat leaves.
The credits of a dropped packet leave at most one per core cycle, and all of them within
100 ns after the last beat of the failing segment moves on ``usb_in``. Grants are never
held back to be batched. The count of one grant is the sum of the credits freed since the
previous grant.

After a core reset we grant all 64 credits once the core holds the ring's configuration,
and after a USB4 reset alone we grant the receive slots that are free when the core end
leaves reset. Our grant counter takes one
step per core cycle, so such a first grant is spread over several usb_clk cycles. In full
mode the 64 credits after a core reset come as one grant of the steps taken by then,
followed by grants of 3 or 4 in consecutive cycles, and in reduced mode of 6 or 7. The
first grant leaves at the edge given under *Resets at the ports*.

For example, ``usb_rst_n`` is pulsed alone while the receive buffer holds 40 one-slot
packets. After the reset the adapter grants 24 credits in all, and then one more as each
of the 40 packets leaves on ``pcie_out``, so the far end never holds more than the free
slots and ends with all 64.

Transmit credits that arrive on ``usb_credit_in`` reach the core at one credit per usb_clk
cycle, which is the most tunneled packets that ``usb_out`` can carry. A USB4 or core reset
sets our transmit credits to 0, and we send nothing but wait for the far end's grants
after its own path reset.


L1 handshake
============

The adapter emulates L1 toward the controller with three levels on pcie_clk.

#. The controller raises ``pcie_pm_l1_req`` and holds it for as long as it stays in L1.
#. When ``CONTROL.l1_enable`` is 1, the adapter waits until its transmit side is idle
   (no partial packet in the parser and an empty transmit buffer) and until it holds a
   credit, then sends an enter-L1 link-state packet and raises ``pcie_pm_l1_ack``. Beats
   still in the PCIe receive FIFO do not count, so a packet whose last beat moved on
   ``pcie_in`` up to 3 pcie_clk and 6 core_clk cycles before the request may leave after
   the enter-L1 packet. With ``l1_enable`` at 0 the acknowledge never rises. A request
   that is held while ``l1_enable`` turns from 0 to 1 is taken then.
#. The controller lowers ``pcie_pm_l1_req`` to leave L1. The adapter sends an exit-L1
   packet if it had sent an enter-L1 packet. ``pcie_pm_l1_ack`` and ``pcie_pm_exit`` are
   low after the first pcie_clk edge that samples the request low.
#. An exit-L1 packet from the far end that arrives while ``pcie_pm_l1_ack`` is high
   raises ``pcie_pm_exit``, which stays high until ``pcie_pm_l1_req`` falls. A segment
   with a bad HEC and a USB4 reset raise it too, since either may have lost the far end's
   exit-L1 packet.

If the request falls before the enter-L1 packet has been committed, that packet is still
sent, the exit-L1 packet follows it, and the acknowledge stays low. This holds even if the
request is high again when the packet is committed. The request that is high then is a new
one, so the adapter waits for its transmit side to be idle again, sends the new request's
own enter-L1 packet after the exit-L1 packet and any packet stored in the meantime, and
only then raises the acknowledge. The fall is judged on the core's copy of the request, so
the packet can also be committed just after the fall.
The order in which ``pcie_pm_l1_ack`` rises and the enter-L1 packet appears on ``usb_out``
is free, but the acknowledge never rises without that packet.

``pcie_pm_l1_ack`` and ``pcie_pm_exit`` follow the request through one register, so they
are low after every pcie_clk edge that samples the request low and never rise while the
request is low, even if the far end's exit-L1 packet arrives in the meantime. They also
stay low at the five pcie_clk edges after each edge that samples the request low, because
the levels of the residency that has ended can still be on their way back from the core.
A request that falls and rises again, even for one cycle, is a new one. In it the
acknowledge rises only after its own enter-L1 packet, and ``pcie_pm_exit`` only for an
exit-L1 packet, a segment with a bad HEC or a USB4 reset that comes while
``pcie_pm_l1_ack`` is high. The adapter does not hold back
receive traffic in L1, and packets from the far end are offered on ``pcie_out`` as usual.

Enter-L1 and exit-L1 packets from the far end set and clear ``LINK_STATUS.remote_l1``.
``LINK_STATUS.local_l1`` follows ``pcie_pm_l1_ack``.


Register ring
=============

Flits
-----

The ring carries one 64-bit flit per ring_clk cycle with no back pressure.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - [63]
     - response
     - 0 for a request, 1 for an answer
   * - [62]
     - write
     - 1 for a write, 0 for a read
   * - [61:56]
     - node_id
     - node addressed, 1 for this node
   * - [55:48]
     - address
     - register word address
   * - [47:32]
     - tag
     - returned unchanged
   * - [31:0]
     - data
     - write data, or the register value in an answer

The node takes a request (response 0) whose node_id is 1. A write stores the data and is
answered, and a read is answered. The answer is the same flit with response set to 1 and
data replaced by the register value after the access. Every other flit, answers included,
is forwarded unchanged. A flit that arrives at a rising edge of ring_clk leaves exactly
two cycles later, so order is kept. In a cycle without a flit, ``ring_out_valid`` is low
and ``ring_out_data`` is 0.

For example, the request 0x0101_0100_0000_0000 (read, node 1, address 0x01, tag 0x0100)
is answered after a reset with 0x8101_0100_0000_0001.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x5450_4101
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - [0] l1_enable
   * - 0x02
     - ``HOP_ID``
     - RW
     - 0x0001_0001
     - [10:0] tx_hop_id, [26:16] rx_hop_id
   * - 0x03
     - ``LINK_STATUS``
     - RO
     - 0x0000_0000
     - [0] local_l1, [1] remote_l1
   * - 0x04
     - ``TX_PACKETS``
     - RO
     - 0
     - [15:0] packets stored in the transmit buffer
   * - 0x05
     - ``RX_PACKETS``
     - RO
     - 0
     - [15:0] packets sent by the framer
   * - 0x06
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - [15:0] DWs on ``pcie_in`` that are framing errors
   * - 0x07
     - ``HEC_ERRORS``
     - RO
     - 0
     - [15:0] segments with a bad HEC
   * - 0x08
     - ``PROTOCOL_ERRORS``
     - RO
     - 0
     - [15:0] segments that failed another check
   * - 0x09
     - ``RX_DROPS``
     - RO
     - 0
     - [15:0] tunneled segments discarded by the decapsulator

Other addresses read 0 and ignore writes. Unused bits read 0, and writes to read-only
registers change nothing. The counters are 16 bits, wrap, and are cleared only by
``core_rst_n``.

``CONTROL`` and ``HOP_ID`` are held in the ring domain. The core's copy of each register
follows the writes to that register within 100 ns after the answer leaves the node, and
both copies are reloaded after a core reset. A write that the node answers as a ring reset
begins is the exception, since the reset undoes it at the next ring_clk edge and the core
never takes it (*Resets at the ports*). A write of one register leaves the core's copy
of the other as it is, so after a ring reset the tunnel keeps each value until its register
is written again. ``HOP_ID`` is written
only while the tunnel is idle, and a change under traffic has no defined point between the
segments of a packet.

After a core reset the core starts with the reset values of both registers, and the ring
side then sends the words that they hold again, so the last values written are back in
effect without a ring write. The tunnel waits for them. It grants no credit, sends no
tunneled packet and takes no L1 request before they are in effect, so no packet is checked
against the reset values or sent with them. If ``ring_rst_n`` is also low and is released
later, the tunnel waits for that release and runs on what the ring holds then. The first
grant comes within 3 core_clk and 4 usb_clk cycles of the end of the wait, so a tunneled
packet or ``pcie_pm_l1_ack`` can come just before it. Its bound from the release is given
under *Resets at the ports*. A ring reset that falls inside the wait leaves the core with
the reset values if it comes before ring_clk edge 3 after the core's release, and with the
written values if it comes more than 4 core_clk cycles after edge 4. Either can happen in
between. As after any ring reset, the ring then reads the reset values, and firmware must
write both registers again. A ring reset alone returns both registers to their reset
values as read on the ring, while the core keeps the configuration it had and sees no
update.

``FRAMING_ERRORS`` counts every DW that is a framing error. ``RX_DROPS`` counts every
tunneled segment that the decapsulator discards, the stored segments of a dropped packet
included, and not the delivered data segments or the good link-state packets. The cases
are listed in the specification's drop rules.

``LINK_STATUS`` and the counters are snapshots taken from the core, and a read returns a
value at most 5 us old. The exchange of snapshots stops while ``ring_rst_n`` or
``core_rst_n`` is low. When the later of the two is released, the registers take the core's
snapshot at the third ring_clk edge after the release (the first rising edge after the
release counts as the first), and the next snapshot lands three edges later. Up to that
third edge the registers keep what they held. A core reset stops the ring's copies from the
second ring_clk edge after it falls, so a snapshot that lands at the first edge still lands
whole, and every read returns a value that the register held. The core keeps its snapshot through a
ring reset and clears it as a core reset ends, which gives the following.

* After a ring reset alone the registers read 0 while the node is in reset, and the first
  flit that the node handles, at the third edge, already reads the snapshot from before
  the reset.
* After a core reset alone a read up to the second edge returns the values from before
  the reset, and a read from the third edge returns 0 until the next snapshot lands.
* After both, the registers read 0 until the next snapshot lands.


Resets at the ports
===================

Resets are asserted asynchronously and released through the adapter's own synchronizers.
In the core a reset begins at a core_clk edge, the first after it reaches the core's
synchronizer, so it acts on all core logic at that one edge wherever in the cycle it
falls.
Each reset must be held low for at least two cycles of the slowest clock it reaches, with
those clocks running, and the clocks that the mode uses must run when a reset is
released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clocks reached
     - Shortest low time, full and reduced
   * - ``pcie_rst_n``
     - pcie_clk, core_clk
     - 4 ns, 8 ns
   * - ``usb_rst_n``
     - usb_clk, core_clk
     - 6.4 ns, 12.8 ns
   * - ``core_rst_n``
     - all
     - 20 ns
   * - ``ring_rst_n``
     - ring_clk, core_clk
     - 20 ns

No port accepts a transfer while the logic behind it is in reset. Ready and valid outputs
fall at the first edge of the port's clock after the reset is asserted, and a beat that
moves at that edge is lost. The ring node is the exception. It takes ``ring_rst_n`` at one
edge, the one after the first ring_clk edge that samples the reset low, so ``ring_out_valid``
falls a cycle later than the other outputs. The flit that leaves at the first edge leaves
whole, and the flit that enters at that edge is lost.

After the last of the resets that hold a port is released, the port comes back at fixed
edges of its own clock, except for the first grant after a core reset, which waits for the
configuration and is given as a time. The first rising edge after the release is edge 1.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Output
     - Held low by
     - Rises at edge
     - First transfer
   * - ``pcie_in_ready``
     - ``pcie_rst_n``, ``core_rst_n``
     - 6
     - a beat offered by then moves at edge 7
   * - ``usb_in_ready``
     - ``usb_rst_n``, ``core_rst_n``
     - 6
     - a beat offered by then moves at edge 7
   * - ``usb_credit_out_valid``
     - ``usb_rst_n``
     - 5, if a receive slot is free
     - the first grant, in that cycle
   * - ``usb_credit_out_valid``
     - ``core_rst_n``, with ``ring_rst_n`` when it is released later
     - 50 ns to 78.5 ns after the later release (full), 50 ns to 91.3 ns (reduced)
     - the first grant, in that cycle
   * - ring node
     - ``ring_rst_n``
     -
     - flits at edges 1 and 2 are dropped, and the flit at edge 3 is the first handled

For ``pcie_in_ready`` the port's reset synchronizer releases at edge 2, the write end of
the PCIe receive FIFO sees the core end out of reset through its two-flop synchronizer at
edge 4, the port notes the FIFO's first ready at edge 5 and raises ``pcie_in_ready`` at
edge 6. ``usb_in_ready`` follows the same steps. The core end leaves reset two core cycles
after the release, before the link end first samples it at its edge 3, so the figures hold
at every phase of the clocks in every mode, and also with the link clocks at the core
clock's frequency. After a USB4 reset alone, the first grant needs the core's grant counter
to have stepped before the USB4 end's edge 3, which takes four core cycles after the
release. That holds in full and reduced mode. With usb_clk as fast as the core clock, as in
the capacity run, the first grant comes at edge 6 or 7 instead.

After a core reset the first grant waits for the configuration, which takes 6 or 7 ring_clk
edges and up to 6 core_clk cycles after the later release of ``core_rst_n`` and
``ring_rst_n``, and then up to 4 usb_clk cycles to the port. The specification's
*Configuration after a core reset* counts the edges. A USB4 reset that overlaps this wait
can only delay the grant, which then comes at the later of the two times, the one above and
edge 5 after the release of ``usb_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset alone
     - Held low
     - Seen at the ports
   * - ``pcie_rst_n``
     - ``pcie_in_ready``, ``pcie_out_valid``, ``pcie_pm_l1_ack``, ``pcie_pm_exit``
     - The packet being received on ``pcie_in`` is dropped and never sent, and so are
       packets still in the PCIe receive FIFO. On ``pcie_out`` the packet that the framer
       has started to read and the packets already past the receive buffer may be lost,
       within the bound of the specification's section *Packets lost to a reset*. Every
       other packet is sent after the reset, in order. The USB4 side keeps running and
       the credits of the lost packets are granted. If our side was in L1, an exit-L1
       packet is sent and the acknowledge stays low. No other link-state packet follows
       the reset.
   * - ``usb_rst_n``
     - ``usb_in_ready``, ``usb_out_valid``, ``usb_out_last``, ``usb_credit_out_valid``
     - The tunneled packet being received is dropped. On ``usb_out`` the packet that the
       encapsulator has started to read and the packets already past the transmit buffer
       may be lost, within the same bound, and are not sent again. Every other stored
       packet is sent after the reset, in order, once credits arrive. Grants on
       ``usb_credit_in`` are ignored, and transmit credits are 0 until the far end grants
       again. After the reset we grant the free receive slots, then the occupied ones as
       they drain. ``LINK_STATUS.remote_l1`` is cleared. If our side is in L1,
       ``pcie_pm_exit`` rises. The PCIe side keeps running, and ``pcie_in_ready`` falls
       once the transmit buffer is full.
   * - ``core_rst_n``
     - every stream valid and ready, ``pcie_pm_l1_ack``, ``pcie_pm_exit``,
       ``usb_credit_out_valid``
     - Both buffers are emptied and every packet in flight is lost. The counters restart
       at 0. The core takes up the written values of ``CONTROL`` and ``HOP_ID`` again, and
       only then grants 64 credits, starts tunneled packets and takes an L1 request.
       ``pcie_in`` accepts from edge 6, and what it takes waits in the transmit buffer.
       No link-state packet is sent. The ring node keeps answering.
   * - ``ring_rst_n``
     - ``ring_out_valid``
     - The flit that the node passes on at the first ring_clk edge that samples the
       reset low leaves whole. If it is a request to the node, it is answered, but a
       write that it carries is undone at the next edge and never reaches the core. The
       flit that enters at that first edge is lost, and so are flits that arrive later in
       the reset and at the first two ring_clk edges after the release. From the third
       edge on every flit is handled. The
       registers return to their reset values, the core keeps its configuration, and the
       tunnel does not notice.

A core or USB4 reset must come with a path reset at the far end, as the integration notes
state. Apart from the exit-L1 packet of a PCIe reset in L1, the rise of ``pcie_pm_exit``
at a USB4 reset in L1 and the reload of the written configuration after a core reset, a
reset never shows as a configuration update or an L1 event.


Where requests meet
===================

Bank conflict
-------------

A write and a read of one bank in one cycle cannot both proceed. One waits a cycle, and
the priority alternates at each conflict. Which side wins the first conflict after a
reset is free. The data are not affected, because the reader reads only committed slots
and the writer writes only free ones, and the order of packets is kept. At the ports a
conflict shows at most as one cycle of delay.

Two descriptor pushes from one beat
-----------------------------------

A beat on ``pcie_in`` can end one packet, hold a whole DLLP and start another, which gives
two line writes and two descriptor pushes. Both pushes are taken in order through the
four-entry descriptor queue. The parser spends one extra cycle on the second line, which
the PCIe receive FIFO absorbs, so ``pcie_in_ready`` falls only if the FIFO was already
full. Both packets leave on ``usb_out`` in the order in which they ended on
``pcie_in``.

Grant and segment in one cycle
------------------------------

On the receive side a grant step and an arriving segment may meet on the count of credits
that the far end holds. Both are applied in that cycle, and the overrun check uses the
count after both. The count rises when the grant is made, before the far end can use it,
so a segment is never refused because of such a meeting.

On the transmit side a grant from ``usb_credit_in`` and a packet start that spends credits
may meet on the count of credits held. Both are applied, and the next packet start is
compared with the result one cycle later. A grant and a beat on ``usb_in`` in the same
usb_clk cycle are independent.

Freed slot and returned credit in one cycle
-------------------------------------------

When the framer frees a slot and the decapsulator returns a credit in the same cycle, the
grant counter steps once and the other credit waits one cycle in a pending count. Both
credits are granted. The freed slot keeps its budget, and the second credit leaves in the
same grant on ``usb_credit_out`` or in the next one.

Reset during a transfer
-----------------------

A reset during a transfer ends the transfer on the ports that it holds, as in the table
under *Resets at the ports*. Beats that had already moved belong to a packet that is
dropped as a whole on our side. The far end sees a cut packet only on a port whose reset
the integration rules tie to a reset of the far end.

L1 from both sides at once
--------------------------

The controller's request and an enter-L1 packet from the far end are independent. Both
sides enter L1, and ``LINK_STATUS`` shows both bits set. When both sides leave at once,
``pcie_pm_exit`` may rise for a short time or not at all, depending on whether the far
end's exit-L1 packet takes effect at the PCIe port before the request falls, and it never
rises while ``pcie_pm_l1_req`` is low. The order of the two exit-L1 packets on the path is free. Both
sides end in L0 and every credit spent on a link-state packet comes back.

Ring write and status snapshot on one register
----------------------------------------------

Snapshots land only in read-only registers, so a write there changes nothing. The answer
carries the value that the register held before the edge at which the snapshot landed,
and the new snapshot is seen by the next access.

Two ring flits back to back
---------------------------

Flits in consecutive cycles leave in consecutive cycles, each two cycles after it
arrived. A read right after a write to the same register returns the written value, and
the core ends with the value of the later of two writes. A write that is still crossing to
the core when a second write arrives is not lost, and the core's copy passes through both
values in order.
