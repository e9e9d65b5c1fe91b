===========================
Sieradz-TPA specification
===========================

Sieradz-TPA is the USB4 PCIe tunnel adapter of our dock controller. It carries the
data-link traffic of the dock's PCIe controller across a USB4 path. In the transmit
direction it takes the controller's stream of TLPs, DLLPs and framing tokens, finds the
packets, holds them in a 16 KB buffer until the far end grants path credits, and sends
them as tunneled packets of at most 256 payload bytes. In the receive direction it checks
and strips the tunneled packet headers, holds the payload in a second 16 KB buffer, and
rebuilds the framed PCIe stream with idle fill. Credits for the receive buffer go back to
the far end as it drains.

The block is one flat level, ``tpa_top``, in ASAP7 with a 1.0625 GHz core clock. It has
about 50,000 placed instances and 18 SRAM macros (16 ``fakeram_256x64`` and two
``fakeram7_64x28``). It runs in two link-rate modes, full (USB4 Gen3 x2 with PCIe Gen4)
and reduced (USB4 Gen2 x2 with PCIe Gen3), and in a scan shift mode. What is seen at the
ports and registers is specified in the *Sieradz-TPA interface* document, and what the
parent design must provide in the *Sieradz-TPA integration notes*.


Design
======

Units
-----

Every module is in its own file under ``rtl/``, and the module name is the file name.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Unit
     - Module
     - Clock
     - Job
   * - PCIe port
     - ``tpa_pcie_port``
     - pcie_clk
     - port registers, L1 handshake pins, PCIe ends of two crossing FIFOs
   * - USB4 port
     - ``tpa_usb_port``
     - usb_clk
     - port registers, credit sideband, USB4 ends of two crossing FIFOs
   * - Crossing FIFO
     - ``tpa_async_fifo`` (four instances)
     - two
     - 128-bit data (129 with the last mark on USB4), depth ``FIFO_DEPTH``
   * - Ingress parser
     - ``tpa_ingress_parser``
     - core_clk
     - token decode, packet boundaries, realignment to the start of a line
   * - Transmit buffer
     - ``tpa_buffer_manager`` (``u_tx_buffer``)
     - core_clk
     - eight 256x64 macros as four 128-bit banks, 64x28 descriptor queue
   * - Encapsulator
     - ``tpa_encapsulator``
     - core_clk
     - credit check, segmentation, header with HEC
   * - Decapsulator
     - ``tpa_decapsulator``
     - core_clk
     - header check, header strip, reassembly, credit returns
   * - Framer
     - ``tpa_pcie_framer``
     - core_clk
     - stored packets out to PCIe with idle fill
   * - Receive buffer
     - ``tpa_buffer_manager`` (``u_rx_buffer``)
     - core_clk
     - as the transmit buffer
   * - Credit and link state
     - ``tpa_credit_link``
     - core_clk
     - credit counts and grants, link-state packets, L1 emulation
   * - Register ring node
     - ``tpa_ring_node``, ``tpa_registers``
     - ring_clk and core_clk
     - ring protocol, configuration and status registers
   * - Wrappers
     - ``tpa_sram_256x64``, ``tpa_sram_64x28``, ``tpa_clock_gate``, ``tpa_sync``,
       ``tpa_reset_sync``, ``tpa_clock_mux``
     -
     - kit macros and cells behind one module each

Shared constants, the descriptor and header types and the HEC function are in the package
``tpa_pkg``.

Transmit path
-------------

The PCIe port captures each beat from ``pcie_in`` into a two-entry skid buffer, so its
ready output comes from a flop, and writes it into the PCIe receive FIFO. On the core
side the ingress parser takes one beat per cycle. Its first stage decodes each of the four
DW positions as a possible token. Its second stage resolves the chain of boundaries from
DW 0 to DW 3, using the length count carried over from the previous beat. A 4:1 DW rotator
with a one-beat carry register then moves every packet to DW 0 of a line, and the parser
writes the packet line by line into the transmit buffer, starting at line 0 of the slot
at the buffer's tail. Before it starts a packet of S slots, the parser waits until S slots
are free. When the last line has been accepted it pushes the packet's descriptor.

The encapsulator pops the descriptor at the head of the queue. It starts the packet only
when the transmit credit count covers all of the packet's segments, and it spends them all
at the start, so a packet never waits for credits on the link. It reads the packet's lines
(two cycles of read latency), puts the header DW ahead of each segment's payload, which
rotates the stream by one DW against the buffer, marks the last beat of each tunneled
packet, and writes the USB4 transmit FIFO. A slot is freed when its last line has been
read. The USB4 port drives ``usb_out`` from its output register.

Receive path
------------

The USB4 port captures each beat with its last mark and writes it into the USB4 receive
FIFO. The decapsulator checks each header, strips it and writes each segment into its own
slot (the slot at the tail plus the segment's index), so the segments of one packet lie in
consecutive slots exactly as the parser would have stored the packet. After the last
segment it pushes the descriptor. A segment that fails a check is dropped under the rules
in *Errors, drops and resynchronization*.

The framer pops descriptors, reads each packet's lines and passes the stored packet
through unchanged. The beat that holds a packet's last DW has the DWs after it set to IDL,
and the next packet starts at DW 0 of the next beat. It frees each slot when the slot's
last line has been read, and each freed slot becomes a credit grant to the far end.

Buffer managers
---------------

Each buffer manager owns four banks. A bank is two 256x64 macros side by side (low and
high 64 bits) with shared address and control, so a bank holds 256 lines of 128 bits and
the four banks hold 16 KB. The macros are single-port. When the writer (parser or
decapsulator) and the reader (encapsulator or framer) want the same bank in the same
cycle, one of them waits, and the priority alternates. A toggle flips at every such
conflict, so each side gets the bank at least every other cycle. A reader gets its data
exactly two cycles after its request is accepted (SRAM and output register) and cannot
stall it, so it keeps room for what it has asked for.

The descriptor macro is single-port as well, and it is shared by the queue drain (writes)
and the head prefetch (reads). Descriptor pushes pass through a four-entry flop queue, so
a beat that ends two packets does not stall the parser, and the head of the queue sits in
a flop prefetch buffer. Accepting a push commits the packet's slots, and only committed
slots are ever read. Slots are freed in order, oldest first.


Data formats
============

Beats and byte order
--------------------

Every 128-bit stream moves beats of four DWs. DW ``i`` of a beat is
``data[32*i+31:32*i]``, and DW 0 comes first in time. Byte ``j`` of a DW is bits
``[8*j+7:8*j]``, byte 0 first, so byte ``b`` of a beat is ``data[8*b+7:8*b]``. For
example, an SDP token in DW 1 puts 0xF0 on ``data[39:32]`` and 0xAC on ``data[47:40]``.

PCIe tokens
-----------

Tokens on the PCIe data-link stream are DW aligned. At a token position the DW is one of
the following.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Token
     - Encoding
     - Meaning
   * - STP
     - byte 0 = {len[3:0], 4'b1111}, byte 1 = {parity, len[10:4]},
       byte 2 = {seq[11:8], fcrc[3:0]}, byte 3 = seq[7:0]
     - start of a TLP of ``len = {dw[14:8], dw[7:4]}`` DWs, counted from the STP DW
       through the LCRC DW, valid from 5 to 1031
   * - SDP
     - ``dw[15:0] == 16'hACF0`` (byte 0 = 0xF0, byte 1 = 0xAC)
     - start of a DLLP, exactly two DWs with its SDP (2 bytes SDP, 4 bytes DLLP,
       2 bytes CRC)
   * - IDL
     - ``dw == 32'h0000_0000``
     - one idle DW

Any other DW at a token position is a framing error. A length outside 5 to 1031 is also a
framing error. The parser does not check parity or FCRC, which the controller does, and
uses only the length. As an example, a TLP of 150 DWs has ``len`` = 0x096, so its STP DW
carries 0x6F in byte 0 and 0x09 in the low seven bits of byte 1.

A packet is stored with its token DW. The STP DW carries the sequence number that the LCRC
covers, and the SDP bytes belong to the DLLP, so the far side rebuilds nothing but the
idle fill. The smallest TLP is a header-only request with a three-DW header, 12 bytes
(*NetTLP: A Development Platform for PCIe Devices in Software Interacting with Hardware*,
Section 3.2), which is five DWs with its STP DW and LCRC.

A beat can hold the end of one packet, a whole DLLP and the start of the next TLP. Take a
beat whose DW 0 is the LCRC of TLP A, DW 1 and DW 2 are DLLP B and DW 3 is the STP of
TLP C. The parser writes A's last line, writes B as line 0 of the next slot, and keeps C's
STP DW in its carry register as the first DW of line 0 of the slot after that. This one
beat gives two line writes and two descriptor pushes.

Slots and banks
---------------

Buffer space is counted in slots of 256 bytes, which is one tunneled packet and one
credit. A slot is 16 lines of 128 bits, and each direction has 64 slots. Line ``k``
(0 to 15) of slot ``s`` lives in bank ``(k + 2s) mod 4`` at bank address
``4*s + k/4`` (integer division, 8 bits). A packet of ``L`` DWs takes
``N = ceil(L/4)`` lines and ``ceil(N/16)`` consecutive slots, modulo 64. Its line ``n``
is line ``n mod 16`` of slot ``(start + n/16) mod 64``.

As an example, slot 5 is spread over the banks as follows.

.. list-table::
   :header-rows: 1

   * - Lines
     - Banks
     - Address
   * - 0, 1, 2, 3
     - 2, 3, 0, 1
     - 20
   * - 4, 5, 6, 7
     - 2, 3, 0, 1
     - 21
   * - 8, 9, 10, 11
     - 2, 3, 0, 1
     - 22
   * - 12, 13, 14, 15
     - 2, 3, 0, 1
     - 23

Each bank holds four lines of the slot at four different addresses, and a stream that
walks the slot visits the banks in turn. Consecutive slots start two banks apart, so a
stream of one- and two-line packets never uses one bank twice in a row. A two-line TLP in
slot 5 takes banks 2 and 3, and the next one, in slot 6, takes banks 0 and 1.

The first mapping, ``(k + s) mod 4``, put the last line of a two-line packet and the first
line of the next into one bank. The writer and the reader of minimum-size TLPs could then
lock into meeting on every packet, each losing a cycle to the other, and after earlier
traffic the transmit direction ran at 423 beats per 1,000 cycles instead of 500 (design
review, row 15).

Descriptor
----------

A descriptor is one 28-bit entry of the descriptor macro.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - [27:22]
     - flags
     - [4:0] number of slots, which is also the number of tunneled segments,
       ``ceil(L/64)``, and [5] is 0
   * - [21:19]
     - kind
     - 0 TLP, 1 DLLP
   * - [18:6]
     - length_bytes
     - ``4*L``, the stored packet with its token DW
   * - [5:0]
     - start_slot
     - first slot of the packet

The 600-byte TLP of the segmentation example, stored from slot 5, has the descriptor
28'h0C0_9605 (three slots, kind 0, 600 bytes, slot 5).

Tunneled packet
---------------

A tunneled packet is one header DW followed by 1 to 64 payload DWs on consecutive beats.
The header is DW 0 of the first beat, and payload DW ``n`` is DW ``(n+1) mod 4`` of beat
``(n+1)/4``. The last mark is high on the final beat. The unused DWs of the final beat are
zero on output and ignored on input, and the next packet starts at DW 0 of the next beat.

.. list-table:: Header DW
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Content
   * - [31:21]
     - HopID
     - path identifier, from the ``HOP_ID`` register
   * - [20]
     - first
     - first segment of its PCIe packet
   * - [19]
     - last
     - last segment of its PCIe packet
   * - [18:16]
     - kind
     - 0 TLP data, 1 DLLP data, 2 link state, others reserved
   * - [15]
     - reserved
     - 0
   * - [14:8]
     - length
     - payload length in DWs, 1 to 64
   * - [7:0]
     - HEC
     - CRC-8 over bits [31:8]

The HEC is a CRC-8 with the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of 0
and no final XOR, over header bits [31:8] taken from bit 31 down. In the RTL it is
``tpa_pkg::hec8``. The first and last marks are under the HEC, so a corrupted mark is a
bad HEC and never a false packet boundary. The following lines compute it bit by bit, as
the RTL does.

.. code-block:: python

   def hec8(fields):          # fields = header bits [31:8]
       crc = 0
       for i in range(23, -1, -1):
           feedback = ((crc >> 7) ^ (fields >> i)) & 1
           crc = (crc << 1) & 0xFF
           if feedback:
               crc ^= 0x07
       return crc

As a worked example, take the first segment of the 600-byte TLP below with HopID 1,
first 1, last 0, kind 0 and a length of 64 DWs. Bits [31:8] are 0x003040, which is the
byte sequence 0x00, 0x30, 0x40. A CRC register that starts at 0 stays 0x00 after the
first byte, becomes 0x90 after the second and 0x3E after the third, so the header is
0x0030_403E. If the first mark is flipped on the way, the receiver sees 0x0020_403E,
computes 0x69 over 0x002040 and drops the segment. The script also gives these headers,
which the testbench can use as fixed values.

.. list-table::
   :header-rows: 1

   * - Packet
     - HopID
     - first, last
     - kind
     - length
     - header
   * - minimum TLP, one segment
     - 1
     - 1, 1
     - 0
     - 5
     - 0x0038_054A
   * - DLLP, one segment
     - 1
     - 1, 1
     - 1
     - 2
     - 0x0039_024A
   * - enter-L1 link-state packet
     - 1
     - 1, 1
     - 2
     - 1
     - 0x003A_017C
   * - minimum TLP, one segment
     - 0x2A5
     - 1, 1
     - 0
     - 5
     - 0x54B8_0573

A link-state packet has kind 2, both marks set, a length of 1, and the payload DW
``{30'b0, state[1:0]}``, where 2'b01 enters L1 and 2'b10 exits L1 back to L0. Other
values are protocol errors.

Segmentation
------------

A PCIe packet of ``L`` DWs (token DW included) is cut into ``floor(L/64)`` segments of
64 DWs and, when ``L mod 64`` is not zero, one final segment of ``L mod 64`` DWs. A packet
of one segment has both marks set. Every segment but the last carries exactly 64 DWs, and
each segment takes one credit and, on the receive side, one slot.

As an example, take a memory write with a four-DW header and 576 bytes of data. With its
STP DW and LCRC it is 600 bytes, which is 150 DWs and 38 lines in three slots of the
transmit buffer. It leaves as three tunneled packets with HopID 1.

.. list-table::
   :header-rows: 1

   * - Segment
     - first, last
     - Length (DWs)
     - Lines read
     - Beats on USB4
     - Header
   * - 1
     - 1, 0
     - 64
     - slot s, lines 0 to 15
     - 17
     - 0x0030_403E
   * - 2
     - 0, 0
     - 64
     - slot s+1, lines 0 to 15
     - 17
     - 0x0020_4069
   * - 3
     - 0, 1
     - 22
     - slot s+2, lines 0 to 5
     - 6
     - 0x0028_1664

The packet spends three credits and takes 40 beats on ``usb_out``. The final beat of
segment 3 carries payload DWs 19 to 21 and one zero DW. On the far side the three
segments land in three consecutive slots, and the framer sends the packet as 38 beats on
``pcie_out``, of which the last holds DWs 148 and 149 and two IDL DWs.


Credit loop
===========

Credits
-------

One credit is one tunneled packet of up to 256 payload bytes, which takes one receive
slot, so 64 credits match the 64 slots and the 64 descriptors of the receive buffer. After
a core reset the receive side grants the far end all 64 credits. The rules are these.

* Every tunneled packet spends one credit, link-state packets included.
* The encapsulator starts a PCIe packet only when the credits it holds cover all its
  segments, and a link-state packet only when it holds one credit.
* The receiver returns a credit when the framer has read the last line of its slot, when
  its segment is dropped, and when it has consumed a link-state packet. A segment that
  arrives with a bad header still took a credit at the far end, so it returns one,
  although nothing was stored.
* A segment that arrives when the far end holds no credit from us is a protocol error. It
  is dropped and returns no credit.
* After a USB4 reset alone the receive side grants exactly the slots that are free when
  its core end leaves reset. Occupied slots are granted as they drain, so the far end
  never holds more credits than there are free slots.

Grant pipeline
--------------

A freed slot updates the credit count in the next cycle, and the count's threshold
compare is in the same register stage. On the transmit side the count of credits held is
compared with the segments of the packet at the head of the queue. On the receive side the
count of credits that the far end holds is compared with zero. In the cycle after the
update, a cumulative grant counter in Gray code takes one step. Its USB4 end is a
two-stage synchronizer, and the USB4 port sends the difference since its last grant on
``usb_credit_out_*`` in every usb_clk cycle in which the difference is not zero.

.. list-table:: Grant latency of a freed slot
   :header-rows: 1

   * - Step
     - Cycles
     - Full mode
     - Reduced mode
   * - slot freed to count update and compare
     - 1 core
     - 0.94 ns
     - 0.94 ns
   * - compare to Gray counter register
     - 1 core
     - 0.94 ns
     - 0.94 ns
   * - synchronizer, with the phase of the first usb_clk edge
     - at most 3 usb_clk
     - 9.6 ns
     - 19.2 ns
   * - grant register in the USB4 port
     - 1 usb_clk
     - 3.2 ns
     - 6.4 ns
   * - total
     - 2 core + 4 usb_clk
     - 14.68 ns
     - 27.48 ns
   * - budget
     - 6 core + 4 usb_clk
     - 18.45 ns
     - 31.25 ns

The loop keeps four core cycles (3.8 ns) in hand in both modes. The counter can change
once per core cycle, so the crossing bound of 0.941 ns matters here. With every bit
arriving within one core period, the synchronizer samples a value that the counter held
and never a mix of two steps.

Grants are never batched. The framer frees at most one slot per cycle, so in normal
traffic the counter keeps pace. Credits also come back from the decapsulator, at most one
per cycle, for dropped segments and consumed link-state packets. When a freed slot and a
returned credit arrive in the same cycle, the counter steps once and the other credit
waits in a pending count, which drains one per cycle. Credits are interchangeable at the
far end, so we take the step as the freed slot's grant. A freed slot therefore always
meets the budget, and the pending count holds returned credits only.

Dropped packets are the slow case, and we bound it as follows. The largest drop is a
packet of 17 segments (1,031 DWs) whose last segment fails, which returns 17 credits in 17
cycles. The framer frees at most one slot per beat that it sends toward the PCIe port, and
it can run at most about 12 beats ahead of the port (the FIFO's 8 entries, the output
register and the reads in flight). In full mode the port drains a beat every 2.125 core
cycles, so after T cycles the framer has freed at most ``12 + 0.47*T`` slots, and the
counter has stepped in all T cycles. All 17 returns are out once
``T >= 17 + 12 + 0.47*T``, which is T = 55. The last credit of the largest drop therefore
leaves within 56 core cycles and 4 usb_clk cycles (66 ns). In reduced mode the port drains
half as fast, and the same sum gives 39 core cycles and 4 usb_clk cycles (62 ns). Both are
error cases and exceed the 6 + 4 budget, which applies to freed slots.

Transmit credits arrive on ``usb_credit_in_*``. The USB4 port adds each grant to a 7-bit
cumulative count in Gray code, which advances one step per usb_clk cycle while a pending
accumulator holds the rest, and the core synchronizes it. One step per usb_clk cycle
matches the most tunneled packets that the link can carry, one per beat. All Gray
counters are 7 bits (modulo 128), twice the 64 credits that can be outstanding, so a
difference is never ambiguous.


Errors, drops and resynchronization
===================================

Ingress framing errors
----------------------

A DW at a token position that is not STP, SDP or IDL, or an STP with a length outside 5
to 1031, is a framing error. The parser discards that one DW and takes the next DW as a
token position again. After a bad STP the rest of the packet is scanned as tokens and
mostly gives more framing errors. ``FRAMING_ERRORS`` advances by one for each DW that is a
framing error, so a beat can add up to four. For example, a beat of the DWs 0x1234_5678,
0x0000_ACF1 and 0x0000_00F0 and an STP with a length of 4 adds four.

Header checks
-------------

The decapsulator checks every header. The HEC must be good, the HopID must equal the
receive HopID of the ``HOP_ID`` register, the kind must be 0, 1 or 2, the reserved bit
must be 0 and the length must be 1 to 64. A link-state packet needs a length of 1, both
marks set and a state of 01 or 10. The number of beats up to the last mark must match the
length, ``ceil((length + 1)/4)``. A segment that is not the last of its packet must carry
64 DWs. A segment with first = 0 needs an open packet, and a segment with first = 1 needs
none. A packet's kind is taken from its first segment, and a later segment with a kind
that differs from the open packet's fails the check.

After a bad HEC the length field cannot be trusted, so the decapsulator discards beats up
to the last mark. After any drop it must also not take the later segments of the dropped
packet for new packets, and the first mark under the HEC is what tells them apart.

Drop rules
----------

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - Case
     - Data
     - Credits returned
     - Counters
   * - bad HEC
     - discard beats up to the last mark, drop the open packet, then resynchronize
     - one for this segment and one per stored segment of the open packet
     - ``HEC_ERRORS``, ``RX_DROPS``
   * - while resynchronizing, a good header with first = 0
     - discard the segment
     - one
     - ``RX_DROPS``
   * - while resynchronizing, a good header with first = 1
     - end of resynchronization, the segment is checked and taken as usual
     - as usual
     - as usual
   * - no credit held by the far end
     - discard the segment and drop the open packet
     - none for this segment, one per stored segment of the open packet
     - ``PROTOCOL_ERRORS``, ``RX_DROPS``
   * - good HEC but another check fails (HopID, kind, reserved bit, length, beat count,
       short segment that is not the last, first = 0 with no open packet, a kind that
       differs from the open packet's, link-state payload)
     - discard the segment and drop the open packet
     - one for this segment and one per stored segment of the open packet
     - ``PROTOCOL_ERRORS``, ``RX_DROPS``
   * - good header with first = 1 while a packet is open
     - drop the open packet, then take this segment as the start of a new one
     - one per stored segment of the old packet
     - ``PROTOCOL_ERRORS``, ``RX_DROPS``. ``PROTOCOL_ERRORS`` advances by one when
       this segment fails a check at its header beat, its last mark included, and by two
       when its beat count fails at a later beat.
   * - good link-state packet
     - report the state to the credit and link-state unit
     - one
     - none

The first row that applies decides, in the order bad HEC, no credit held, resynchronizing,
other checks. A segment with a bad HEC that arrived without a credit returns none.

Dropping a packet frees nothing in the receive buffer, because its slots were never
committed. Its credits go back one per cycle.

``RX_DROPS`` counts tunneled segments, not PCIe packets. It advances by one for every
segment that the decapsulator discards: a segment with a bad HEC, a segment that fails any
other check (HopID, kind, reserved bit, length, beat count, a short segment that is not
the last, first = 0 with no open packet, a kind that differs from the open packet's, a
malformed link-state packet, a segment that arrives without a credit), every segment
discarded while resynchronizing, and every segment of the open packet that was already
stored when that packet is dropped. Data segments that are delivered and good link-state
packets are not counted, so outside resets the segments received equal those delivered,
those consumed as link state and ``RX_DROPS``. Segments lost to a reset are not counted. A
segment that a reset cuts after its header beat may or may not be counted in
``HEC_ERRORS``, ``PROTOCOL_ERRORS`` and ``RX_DROPS``.

As an example, a 640-byte packet is sent as segments of 256, 256 and 128 bytes and
segment 2 has a bad HEC. Segment 1 is stored, segment 2 is discarded up to its last mark
and the open packet is dropped, which returns two credits. Segment 3 has first = 0 and is
discarded while resynchronizing, which returns the third. ``HEC_ERRORS`` advances by one
and ``RX_DROPS`` by three, and the far end gets all three credits back.

A lost link-state packet is not sent again. Its loss is counted in ``HEC_ERRORS`` or
``PROTOCOL_ERRORS``, and the link state stays visible in ``LINK_STATUS``.


Link state and L1
=================

The credit and link-state unit emulates L1 toward the controller and tells the far end
about it with link-state packets. When the controller raises ``pcie_pm_l1_req`` and
``CONTROL.l1_enable`` is 1, the unit waits until the transmit side is idle (the parser
holds no partial packet and the transmit buffer is empty) and asks the encapsulator for an
enter-L1 packet. A request that is held while ``l1_enable`` turns from 0 to 1 is taken
then. When the packet is committed to be sent, which spends its credit, the unit raises
``pcie_pm_l1_ack``. When the controller lowers the request, the unit sends an exit-L1
packet (only if it had sent the enter-L1 packet) and lowers the acknowledge. If the
request falls before the enter-L1 packet is committed, the enter-L1 packet still goes out,
the exit-L1 packet follows it, and the acknowledge stays low. The unit notes a fall that the
core's copy shows while the packet waits, so this holds even if the request is high again
at the commit. The request that is high then is a new one. The unit goes back to L0 after
the exit-L1 packet and takes it like any request, with its own enter-L1 packet once the
transmit side is idle again. The fall is judged on the core's copy of the request, so the
enter-L1 packet can also be committed just after the fall. The PCIe port gates the
acknowledge with the request, so it does not rise then. The
encapsulator sends a requested link-state packet ahead of any stored packet that has not
started.

A PCIe reset takes away the controller's request, so a PCIe reset while our side is in L1
takes it back to L0 as if the request had fallen: the unit sends an exit-L1 packet, which
tells the far end that our side is in L0 again, and the acknowledge stays low. A PCIe reset
that comes after the request but before the enter-L1 packet is committed follows the rule
for a withdrawn request, so the enter-L1 packet and then the exit-L1 packet go out. A
request that is still high after the reset is a new request. No reset sends any other
link-state packet. A PCIe reset in L0 sends none, and a core reset clears the link state
without a packet, since the far end resets its path with it. After a core reset a request
is taken only once the core holds the ring's configuration (*Configuration after a core
reset*), so it is judged against the written ``l1_enable``.

On the receive side, an enter-L1 packet from the far end sets ``remote_l1`` and an
exit-L1 packet clears it. An exit-L1 packet that arrives while our side is in L1 also
raises ``pcie_pm_exit``, which stays high until the controller lowers its request. The
core's copy of the request is several cycles late, so the PCIe port gates
``pcie_pm_exit`` with the request itself, and the exit never rises once the request has
fallen. For the same reason the acknowledge and exit levels that come back after the request
falls can still be those of the residency that has ended. The core clears both within 5
core cycles of the port's copy falling, and the port's synchronizer passes them on two
pcie_clk edges later, or three when a flop resolves late. The port therefore gates
``pcie_pm_l1_ack`` with the request as well, and holds both outputs low at the five
pcie_clk edges after each edge that samples the request low, so a request that falls for
one cycle and rises again starts with both low. A
segment with a bad HEC and a USB4 reset raise it too, since either may have lost the far
end's exit-L1 packet. A wake without cause costs the controller only one L1 exit. Both
sides can be in L1 at once, and each enters and leaves on its own. The adapter does not
hold back receive traffic in L1, and packets from the far end are offered on
``pcie_out`` as usual.


Clocks, modes and crossings
===========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Full
     - Reduced
     - Shift
   * - core_clk
     - port, SoC PLL
     - 0.941 ns
     - 0.941 ns
     - 10 ns
   * - pcie_g4_clk, pcie_g3_clk
     - ports, PCIe PHY
     - 2.0 ns, 4.0 ns
     - 2.0 ns, 4.0 ns
     - 10 ns
   * - pcie_clk
     - ``tpa_clock_mux`` output
     - 2.0 ns
     - 4.0 ns
     - 10 ns
   * - usb_g3_clk, usb_g2_clk
     - ports, USB4 lane PLL
     - 3.2 ns, 6.4 ns
     - 3.2 ns, 6.4 ns
     - 10 ns
   * - usb_clk
     - ``tpa_clock_mux`` output
     - 3.2 ns
     - 6.4 ns
     - 10 ns
   * - ring_clk
     - port
     - 10 ns
     - 10 ns
     - 10 ns

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. All clocks are
asynchronous to each other. Each domain must meet 80 ps of skew in both functional
modes. Insertion delay is at most 350 ps on core_clk and 420 ps on pcie_clk and usb_clk,
mux included, and the flow aims at 60 ps and 300 ps. A muxed tree is one set of buffers
behind the mux, so its skew is the same in both modes and its insertion differs only by
the two input routes.

Each ``tpa_clock_mux`` is a glitch-free mux built from kit cells by hand. Each input has
a two-stage synchronizer of its select term and a falling-edge enable flop, the gated
clocks are combined at the output gate, and ``test_mode`` bypasses the mux to its first
input (``pcie_g4_clk`` or ``usb_g3_clk``). In the functional modes the constraints hold
both select pins by case analysis and cut the unused input at the mux's output gate.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``rate_sel_pcie``
     - ``rate_sel_usb``
     - ``test_mode``
     - pcie_clk, usb_clk
     - Links
   * - full
     - 0
     - 0
     - 0
     - 2.0 ns, 3.2 ns
     - USB4 Gen3 x2 (40 Gbps), PCIe Gen4 (64 Gbps at the port)
   * - reduced
     - 1
     - 1
     - 0
     - 4.0 ns, 6.4 ns
     - USB4 Gen2 x2 (20 Gbps), PCIe Gen3 (32 Gbps at the port)
   * - shift
     - any
     - any
     - 1
     - 10 ns, 10 ns
     - scan, with ``scan_en`` free

The rate selects are static input pins, driven by the dock's firmware-controlled clock
register and changed together while both links are idle. They are not ring registers, so
no reset of this block can move a clock mux. In shift every clock port runs at 100 MHz, so
shift and capture paths and the scan-enable tree are all timed.

Crossings
---------

Every crossing has one of the schemes below. Every crossing path carries
``set_max_delay -ignore_clock_latency`` of the smaller of its two periods, which is
0.941 ns wherever core_clk is one of them, with ``set_false_path -hold``. The bound is
there because a Gray code whose bits arrive more than a source period apart can be sampled
as a value it never held. In shift all periods are 10 ns and the bounds follow them, so one
set of crossing constraints serves all modes. The scan enable has an arrival against each
domain clock in shift, and under these bounds each arrival also times the other domains'
registers, with its 5 ns budget inside the 10 ns bound.

.. list-table::
   :header-rows: 1
   :widths: 26 20 34 20

   * - Crossing
     - From, to
     - Scheme
     - Bound
   * - PCIe receive FIFO, 128 bits
     - pcie_clk, core_clk
     - ``tpa_async_fifo``, Gray pointers over ``2*FIFO_DEPTH`` codes
     - 0.941 ns
   * - PCIe transmit FIFO, 128 bits
     - core_clk, pcie_clk
     - as above
     - 0.941 ns
   * - USB4 receive FIFO, 129 bits
     - usb_clk, core_clk
     - as above
     - 0.941 ns
   * - USB4 transmit FIFO, 129 bits
     - core_clk, usb_clk
     - as above
     - 0.941 ns
   * - transmit credits, 7 bits
     - usb_clk, core_clk
     - Gray counter, one step per usb_clk cycle
     - 0.941 ns
   * - receive grants, 7 bits
     - core_clk, usb_clk
     - Gray counter, one step per core cycle
     - 0.941 ns
   * - L1 request
     - pcie_clk, core_clk
     - level, two-flop synchronizer
     - 0.941 ns
   * - L1 acknowledge and exit
     - core_clk, pcie_clk
     - levels, two-flop synchronizers
     - 0.941 ns
   * - configuration words
     - ring_clk, core_clk
     - held words qualified by a synchronized update toggle
     - 0.941 ns
   * - status words
     - core_clk, ring_clk
     - snapshot with request and acknowledge toggles
     - 0.941 ns
   * - out-of-reset flags of each crossing
     - both ways between core_clk and each other domain
     - two-flop synchronizer
     - 0.941 ns
   * - mux enables
     - pcie_g4_clk, pcie_g3_clk
     - two-stage synchronizer in each input's domain
     - 2.0 ns
   * - mux enables
     - usb_g3_clk, usb_g2_clk
     - two-stage synchronizer in each input's domain
     - 3.2 ns

``FIFO_DEPTH`` is even, from 6 to 12, and planned at 8. The pointers use a cyclic Gray
sequence of ``2*FIFO_DEPTH`` codes. Synchronizers are ``tpa_sync``, two flops per bit.
The asynchronous reset inputs enter through ``tpa_reset_sync`` and are covered under
*Resets*.


Resets
======

Each domain has its own asynchronous reset port, ``core_rst_n``, ``pcie_rst_n``,
``usb_rst_n`` and ``ring_rst_n``, asserted asynchronously and released through
``tpa_reset_sync`` (two stages). All other flops use synchronous reset, because ASAP7
scan flops have none.

The core_clk resets reach logic that they do not reset. A PCIe reset, for example, resets
the parser but reaches the buffer managers' arbiters, SRAM enables and slot counts through
the framer, and those registers sit from 3 to 17 logic levels from the reset net. A fall
close to a core_clk edge would reach some of them before the edge and the rest after it,
and a packet could then be half committed or a slot freed twice. So in the four core_clk
synchronizers only the first flop has the asynchronous clear. The second flop has none and
is the synchronizer of the assertion. It takes the cleared first stage at the next core_clk
edge, so a reset begins at a core_clk edge as well as ending at one. It is released at the
second edge, like the others. The ring_clk crossing reset, the AND of
``core_rst_n`` and ``ring_rst_n``, is built the same way, because it reaches the enable of
the ring's 98-bit copy of the status, which it does not reset. Cleared at once, a core reset
that falls close to a ring_clk edge at which a snapshot lands would reach the enables of
some bits before the edge and of others after it, and leave the copy a mix of two
snapshots. The ring node's own reset is built the same way. It resets every ring_clk flop
that it reaches, but cleared at once, a fall close to an edge would clear the node's flit
and its valid one by one, and the next node would take a flit that was never sent. So the
node and the register defaults take the reset together at the edge after the first ring_clk
edge that samples ``ring_rst_n`` low, and the flit that the node passes on at that first
edge leaves whole. In pcie_clk and usb_clk both flops are cleared at once, as the control
flops that those resets reach in their domain are all ones that they reset. A fall in the
sampling window of an edge can still reset those flops one by one for a cycle, so
``usb_credit_out`` or ``pcie_out`` can then carry data that is partly cleared. The path
reset of the far end and the controller's data-link reset, which the integration notes
require with these resets, discard it (design review row 33).

The ring can therefore still copy the snapshot at its first edge after a core reset falls,
and the core must not change the snapshot before then. The core clears its snapshot as the
reset ends, at its first core_clk edge out of reset, and not as it begins. Since
``core_rst_n`` is low for at least two ring_clk cycles, the ring has stopped copying by
then, and the cleared snapshot is in place long before the ring's first copy after the
release, at its third edge.

The drop and framing-error counts that a unit has registered but not yet passed to the
status counters run on the core reset, not on the unit's link reset. A bad segment's drops
are owed from the edge that registers its HEC or protocol error, and they count out one a
cycle, up to 17 for a packet of 16 stored segments. A USB4 or PCIe reset that comes later
cuts the packet but not those counts, so ``RX_DROPS`` always counts a segment that
``HEC_ERRORS`` or ``PROTOCOL_ERRORS`` counts, with the stored segments of its packet, and
``FRAMING_ERRORS`` counts every framing error of a beat that the parser has finished.

A reset of either end of a crossing resets both ends, the far end through the reset
synchronizers below, whose raw input is the AND of both resets. Every ``valid`` and
``ready`` that depends on a crossing stays low until both ends are out of reset. Each FIFO end learns that the other end is out of reset through a synchronized
copy of the other end's out-of-reset flop. A receiver ignores a toggle or handshake
crossing while either end is in reset, so a reset never looks like an event on the
crossing. A USB4 reset wakes a controller in L1 on purpose (see *Link state and L1*).

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 22 14 24 40

   * - Net
     - Clock
     - Raw input
     - Resets
   * - ``core_rst_sync_n``
     - core_clk
     - core_rst_n
     - both buffer managers, credit state, core side of the registers, drop and
       framing-error counts still owed to the counters
   * - ``core_pcie_rst_n``
     - core_clk
     - core_rst_n and pcie_rst_n
     - core ends of the PCIe FIFOs, parser, framer's link abort, core end of the L1
       handshake
   * - ``core_usb_rst_n``
     - core_clk
     - core_rst_n and usb_rst_n
     - core ends of the USB4 FIFOs, decapsulator, encapsulator's link abort, core ends
       of both credit crossings
   * - ``core_ring_rst_n``
     - core_clk
     - core_rst_n and ring_rst_n
     - core ends of the configuration toggle and the status handshake
   * - ``pcie_side_rst_n``
     - pcie_clk
     - pcie_rst_n and core_rst_n
     - PCIe port, PCIe ends of the PCIe FIFOs
   * - ``usb_side_rst_n``
     - usb_clk
     - usb_rst_n and core_rst_n
     - USB4 port, USB4 ends of the USB4 FIFOs
   * - ``ring_rst_sync_n``
     - ring_clk
     - ring_rst_n
     - ring node, register defaults
   * - ``ring_core_rst_n``
     - ring_clk
     - ring_rst_n and core_rst_n
     - ring ends of the configuration toggle and the status handshake

The table below gives the effect of each reset alone.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``pcie_rst_n``
     - Resets the PCIe port, both PCIe FIFOs and the L1 handshake. The parser drops the
       packet it was storing, whose slots were never committed. The framer drops the
       packet it has started to read and frees its remaining slots, one per cycle, which
       returns their credits. Beats in the PCIe FIFOs are lost. Every stored packet that
       the framer has not started stays and is sent after the reset, in order. If our
       side was in L1, an exit-L1 packet is sent (see *Link state and L1*).
   * - ``usb_rst_n``
     - Resets the USB4 port, both USB4 FIFOs and both credit crossings. The decapsulator
       drops its partial packet. The encapsulator drops the packet it has started to read
       and frees its remaining slots, and that packet is not sent again. A packet whose
       credits were spent but whose reading has not started keeps its place and waits
       for credits again. Transmit credits go to 0 until the far end grants again after
       its own path reset. The receive side grants exactly the slots that are free when
       its core end leaves reset, and occupied slots as they drain. Every other stored
       packet in both buffers stays and is sent after the reset, in order. If our side is
       in L1, ``pcie_pm_exit`` rises (see *Link state and L1*).
   * - ``core_rst_n``
     - Resets the whole tunnel. Everything that the two resets above reset, both
       buffers and all credit counts are cleared, and both ports hold valid and ready
       low until every end is out of reset. The counters restart at 0. The core's copy
       of ``CONTROL`` and ``HOP_ID`` starts from the reset values, and once both ends of
       the configuration crossing are out of reset the ring side sends the held words
       again, as after a write. The tunnel grants no credit, starts no tunneled packet
       and takes no L1 request until that copy has landed (*Configuration after a core
       reset*). The receive side then grants all 64 credits.
   * - ``ring_rst_n``
     - Resets the ring node and the register defaults at the second ring_clk edge after
       the fall, so the flit that leaves at the first edge leaves whole. The core keeps
       its last configuration, and it sees no configuration update, because the toggle crossing
       is reset at both ends. The tunnel does not notice.

The ring side sends the held words again because a core reset clears the core's copy while
the registers keep what firmware wrote. A reload flips the update toggle once, and the core
end takes it like any update. A ring reset alone resets the toggle at both ends, so the core
sees no event.

Configuration after a core reset
--------------------------------

After a core reset the tunnel waits until the core's copy of ``CONTROL`` and ``HOP_ID``
equals the words that the ring holds. Until then no tunneled packet may be checked against
the reset values or sent with them, and a far end that sends as soon as it holds our
credits must lose nothing. Release 1.0.1 ran the tunnel on the reset values for up to 20
ring_clk cycles and had the far end wait 200 ns instead.

The core learns that the reload has landed from the status snapshot loop, which runs from
the same crossing reset as the update toggle. When the ring end of the crossing leaves
reset, the ring flips its reload, if it sends one, at the same edge as its first snapshot
request. It sends the second request only after the core's acknowledge of the first has
come back through the ring's synchronizer, three ring_clk edges later. So when the core sees
the second request, the reload has already been taken. At that point the flag
``cfg_loaded`` in ``tpa_registers`` is set. Only a core reset clears it, so a USB4, PCIe or
ring reset alone leaves the tunnel exactly as in release 1.0.1.

While ``cfg_loaded`` is low, the credit and link-state unit holds three things back.

* The receive grant counter does not step, and the free slots are sampled again in the
  cycle the flag is set, so all 64 credits are granted then, in the usual pattern.
* ``tx_credit_ok`` stays low, so the encapsulator starts no tunneled packet. Grants from
  the far end are counted as they arrive and none is lost.
* The L1 machine stays in L0. A request from the controller waits and is judged against the
  loaded ``l1_enable`` once the flag is set.

The ports are not held. ``pcie_in_ready`` and ``usb_in_ready`` rise at the same edges as
before. TLPs and DLLPs taken on ``pcie_in`` wait in the transmit buffer, which takes 64
slots before ``pcie_in_ready`` falls, and leave with the written HopID. The far end holds
none of our credits in the window, so it sends nothing, link-state packets included, since
every tunneled packet spends a credit. A segment that arrives without a credit is a protocol
error under the drop rules, as before.

The first grant after a core reset leaves at most 6 ring_clk, 6 core_clk and 4 usb_clk
cycles after the release of ``core_rst_n``, which is 78.5 ns in full mode and 91.3 ns in
reduced mode, and never earlier than 50 ns after it. The count follows the edges below,
with edge 1 the first rising ring_clk edge after the release. Where the ring end's reset
synchronizer takes a third edge, every later ring edge moves by one, but then edge 1 came
right at the release and the 6 ring cycles still hold.

.. list-table:: From a core release to the first grant
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Step
   * - ring_clk 2 or 3
     - ``ring_core_rst_n`` is released.
   * - ring_clk 3 or 4
     - The reload, if any, and the first snapshot request flip.
   * - within 4 core_clk
     - The core's synchronizer takes the request and ``status_ack`` follows, before ring
       edge 4.
   * - ring_clk 5 or 6
     - The ring's synchronizer has the acknowledge.
   * - ring_clk 6 or 7
     - The second request flips.
   * - within 6 core_clk
     - The core's synchronizer takes it (up to 3 edges), ``cfg_loaded`` is set, the grant
       step is registered and the Gray grant counter steps.
   * - within 4 usb_clk
     - The USB4 end samples the step at its next edge or the one after, and raises
       ``usb_credit_out_valid`` two edges later.

When ``ring_rst_n`` is held low past the release of ``core_rst_n``, the tunnel waits for the
ring. The crossing and the snapshot loop stay in reset while either end is, so the bound
counts from the later of the two releases. The core has no other view of the ring, and it
cannot tell a ring that will come out of reset with its reset values from one that kept
written values, so it does not run on a guess. With the ring in reset the registers hold
their reset values, which are then what the core takes. Waiting costs only the ring reset's
own length, and firmware cannot configure the tunnel before the ring is out of reset anyway.

Both resets together follow the same rule, and the core's copy equals what the ring
registers hold when the crossing leaves reset. Whether the ring sends a reload then depends
on the release order. If the ring is released first and firmware writes before the core is
released, the reload carries the written words. Otherwise both sides hold the reset values.
A core reset during a configuration write loses at most the write's update at the core end.
The ring registers take the write, since their domain is not reset, and the reload carries
it. A USB4 reset inside the window only delays the first grant, to edge 5 after its own
release if that is later.

A ring reset inside the window stops the snapshot loop, and the flag is set at the second
request after the ring's release. What the core then holds depends on whether it had taken
the reload. If ``ring_rst_n`` falls before ring edge 3 after the core's release, the core
keeps the reset values. If it falls more than 4 core_clk cycles after ring edge 4, the core
has taken the reload and keeps the written values, as after any ring reset alone, while the ring reads its reset
values. In between either can happen. This is the one case in which the core's copy may
differ from what the ring holds, and it is the ring reset's own rule, so firmware writes
``CONTROL`` and ``HOP_ID`` again after any ring reset.

A core or USB4 reset loses credit state, so it must come with a reset of the path at the
far end. The integration notes state this, and the testbench's far-end model follows it.
For example, suppose ``usb_rst_n`` is pulsed alone while the receive buffer holds 40
one-slot packets. The receive side grants the 24 free slots when it leaves reset and then
one more as each of the 40 packets leaves on ``pcie_out``, so the far end never holds
more than the free slots and ends with all 64.

Packets lost to a reset
-----------------------

A reset of one side loses only what is in flight on that side. On an output, these are the
packet that the framer or the encapsulator has started to read and the packets that have
already left the buffer. They are the oldest packets not yet delivered, so the loss is a
run at the head of the queue, and every later packet arrives in order. Verification needs
a bound on that run, which we take from the stages between a buffer and its port.

.. list-table:: Beats between a buffer and its port
   :header-rows: 1

   * - Output
     - Stages past the buffer
     - Beats
   * - ``usb_out``
     - encapsulator line queue with its reads in flight (four lines, at most six tunnel
       beats), output register and one header-shifted beat, USB4 transmit FIFO, port skid
       buffer and output register
     - ``FIFO_DEPTH`` + 10, so 18
   * - ``pcie_out``
     - framer output queue with its reads in flight (four lines), PCIe transmit FIFO, port
       skid buffer and output register
     - ``FIFO_DEPTH`` + 6, so 14

Take the packets still owed on an output in order, starting with the rest of a packet cut
at the port. A reset may lose a packet only when the beats of all packets ahead of it come
to no more than the figure in the table, counted in tunnel beats on ``usb_out`` and in PCIe
beats on ``pcie_out``. Every other packet must arrive. For example, when a 1,031-DW TLP
(274 tunnel beats) is at the head of the queue as the USB4 side resets, the packet after it
must arrive.

On an input, a reset loses the packet being stored and the beats still in the port, the
crossing FIFO and the parser or decapsulator, so only packets that end in the last
``FIFO_DEPTH`` + 12 beats taken on that input (20 beats) can be lost. Packets lost to a
reset are not counted in ``RX_DROPS``.


Capacity
========

Core floor
----------

Each direction must move at least one 128-bit beat per two core cycles, which is
128 x 1.0625 GHz / 2 = 68 Gbps. Every core stage takes one beat per cycle, and the
crossing FIFOs pass one beat per cycle once their depth covers the pointer round trip
(see *Cell count and FIFO depth*). Only two resources are shared, and both give each user
at least one access in two cycles.

* The banks. A write and a read that meet in one bank alternate, so the writer and the
  reader each move at least one line per two cycles.
* The descriptor macro. Each packet takes one write and one read of it, and every packet
  is at least one line, so it limits a buffer to one packet and at least one line per
  two cycles.

So each side of each buffer moves at least one line per two cycles, 68 Gbps of lines,
above the 64 Gbps of the PCIe port in full mode and the 40 Gbps of the USB4 port. A bank
conflict delays one side by a cycle. How often the writer and the reader meet, and what it
costs, depends on the offset between them, which *Offsets of mix A* works out for the
tightest mix.

Capacity figures
----------------

The capacity figures count payload beats, which are 16 bytes of PCIe packet with its
token DW, so tunnel headers, idle fill and the unused DWs of a final beat do not count.
They are measured with both link clocks raised to the core clock's frequency, so that
neither link limits the core, and they must reach 500 beats per 1,000 core cycles in each
direction for both mixes below.

Mix A is minimum-size TLPs of five DWs (STP DW, three-DW header, LCRC) with one Ack DLLP
after every four TLPs, which is a DLLP rate that the link layer produces. A group of four
TLPs and one DLLP is 22 DWs, or 5.5 payload beats, and takes 9 lines in the buffer, 9
beats on USB4 (two per TLP, one per DLLP) and 9 beats on the PCIe output. Its five packets
take ten cycles of the descriptor macro, which is the tightest limit, so the ceiling is
5.5 / 10, or 550 beats per 1,000 cycles.

Mix B is full-size TLPs of 70 DWs (STP DW, four-DW header, 256 bytes of data, LCRC), each
sent as a segment of 64 DWs and one of 6. A TLP is 17.5 payload beats, 18 lines, 19 beats
on USB4 and 18 beats on the PCIe output. The USB4 beats are the tightest limit, so the
ceiling is 17.5 / 19, or 921 beats per 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Payload beats per packet group
     - Limit
     - Ceiling per 1,000 cycles
     - Required
   * - mix A
     - 5.5 for 5 packets
     - descriptor macro, 10 cycles
     - 550
     - 500
   * - mix B
     - 17.5 for 1 packet
     - USB4 beats, 19 cycles
     - 921
     - 500
   * - DLLPs alone
     - 0.5 for 1 packet
     - descriptor macro, 2 cycles
     - 250
     - none

Mix A keeps only 10% over the requirement, so the capacity run is the evidence for it.

Offsets of mix A
----------------

With both links at the core clock, the descriptor macro gives the writer and the reader of
a buffer one packet each per two cycles, so once the two streams have settled the number of
packets between them no longer changes. Where it settles, anywhere from 0 to 64 slots,
depends on the traffic before. Every packet of mix A takes one
slot, so packet ``i`` of the stream lies in slot ``i + c`` for a constant ``c``, and its
first line lies in bank 0 or 2 by the parity of that slot. The bank pattern therefore
repeats every two groups (ten packets), and an offset acts through its parity and the
reader's place in the two groups. The reference model lists every offset from 0 to 64 with
each of the ten places (``tpa_model.py --offsets``). At an odd offset the writer's slot
starts two banks away from the reader's, and a two-line TLP or a DLLP never shares a bank
with the packet read at the same point of the schedule. At an even offset they share a bank
on every packet. Only even offsets can meet.

Whether an even offset meets, and how often, depends on the cycle at which the writer
starts a packet against the reader. Each side moves 18 lines in the 20 cycles that the
descriptor macro gives two groups, so each has two spare cycles, and with the priority
alternating each side loses half of the meetings. While the buffer is neither empty nor
full, both sides run without idling, the push queue holds three or four descriptors, and a
meeting only moves the two streams. They settle with no meeting or with two a group, and
each side then spends its spare cycles on the meetings that it loses, so the figure stays
at 550.

At the two ends of the range one side follows the other. At the empty end the reader waits
for each descriptor push. The transmit direction never settles there, and the receive
direction there bypasses the descriptor ring and is limited by the USB4 input at 611. At
the full end the writer waits for the slots that the reader frees, and since the free
count passes through registers before the parser admits a packet, it settles 4 or 5 slots
behind the reader, with 60 or 59 packets stored. Both sides then idle for their two spare
cycles at the other's pace, so a cycle lost to a meeting comes on top of them. At 59 slots,
an odd offset, they never meet. At 60 slots they meet once a group, because the writer's
DLLP and the reader's DLLP fall four packets apart and move the two line streams into step
once a group, and each meeting moves them out of step again. The model marks both ends in
its list, with the 4 or 5 free slots of the full end taken from RTL simulation.

The capacity sweep (``tests/capacity_offsets.sh``) measures every hold of 0 to 70 packets
in both directions, each with the readers released from 10 cycles before to 10 cycles after
the writers and with mix A starting at either slot parity, 1,562 histories. A copy of the
testbench that also counts the conflicts of each buffer manager's arbiter was run outside
sign-off over the same holds with releases from 20 cycles before to 20 cycles after and
four starting slots, 11,644 histories, for the meetings in the table. Every history settles
in one of the following states. The packets held are those taken at the input and not yet
started at the output, at the end of each group, so they include the crossing FIFOs.

.. list-table::
   :header-rows: 1

   * - Direction
     - Offset
     - Packets held
     - Meetings per group
     - Cycles per two groups
     - Beats per 1,000 cycles
   * - transmit
     - free, or full at 59 slots
     - 20 to 73
     - 0 or 2
     - 20
     - 550
   * - transmit
     - full at 60 slots
     - 73 to 74
     - 1
     - 21
     - 524
   * - receive
     - ring bypassed
     - 10 to 12
     - 0
     - 18, limited by USB4 beats
     - 611
   * - receive
     - free or every credit spent
     - 12 to 62
     - 2
     - 20
     - 550

The worst case is the full transmit buffer at 60 slots, which 1,667 of the 11,644 histories
reach, as does mix A after mix B in the capacity run. Over two groups each side moves 18
lines, idles 2 cycles and loses 1 cycle to a meeting, so two groups take 21 cycles for 11
payload beats, which is 524 beats per 1,000 cycles, 4.8% over the requirement. A trace of
the transmit buffer manager's requests, taken outside sign-off, showed these cycles in
both full states. The same buffer at 59 slots runs at 550. No history fell below 524 in the
transmit direction or 550 in the receive direction. The sweep covers the
offsets, the release cycles and the starting slot, but not every state of the arbiters'
priority toggles, so the floor rests on these measurements and on the argument above
rather than on a proof over all states.

DLLPs alone
-----------

DLLPs alone are left out of the floor, because the single-port descriptor macro holds them
to 250 beats per 1,000 cycles whatever the banks do. Each DLLP takes one slot, one
descriptor and one line for only two DWs of payload. Its descriptor write and read take two
cycles of the descriptor macro, so a buffer moves one DLLP per two core cycles, which is
250 payload beats per 1,000 cycles, or 34 Gbps. The PCIe port in full mode can offer two
DLLPs per beat at 500 MHz, 1,000 million DLLPs a second, and we take 531 million, so such a
burst is held back with ``pcie_in_ready``. Both buffers behave the same, so the receive
direction has the same limit. A burst of 64 DLLPs fills every slot, since each takes a
whole slot. In sustained traffic the link layer sends DLLPs between TLPs, at rates like
that of mix A, so a run of DLLPs alone is a burst and not a sustained load. The floor is
therefore stated for the two mixes, and the capacity run checks DLLPs alone against their
own figure of 250.


Floorplan and power grid
========================

Outline
-------

The outline is a rectangle of aspect 1.5:1 at 53% utilization, counted as standard cells
(with scan) and macros over the core area less the keep-out. The macros are 16
``fakeram_256x64`` of 16.72 x 42.0 um and two ``fakeram7_64x28`` of 14.63 x 6.0 um, which
is 11,411 um2. With a first estimate of 6,500 um2 of cells, the core less the keep-out
must be (6,500 + 11,411) / 0.53 = 33,800 um2. The keep-out is one fifteenth of the
rectangle, so the rectangle is 33,800 x 15 / 14 = 36,200 um2, and with a width of 1.5
times the height that gives about 233 x 155 um. The outline is computed again from the
first synthesis and fixed at RTL freeze.

The RTL is frozen at commit f2e8df1. The first synthesis after it gives 5,897 um2 of cells,
734 um2 more once the flops become scan flops, so cells and macros take 18,042 um2. At 53%
of the core less the keep-out, with the height on the 2.16 um macro step, the outline is
233.064 x 156.480 um, 36,470 um2, and the floorplan is built from it. A later RTL change needs
a reason from a report, a review or a failing test.

One change has been made since. The capacity run measured minimum-size TLPs after other
traffic at 423 beats per 1,000 cycles, and the bank of line k of slot s moved from
``(k + s) mod 4`` to ``(k + 2s) mod 4`` (design review, row 15). It changes two bank-select
adders and adds no flop, so the cell area and the outline stay as they were.

From the freeze on, the flow takes the outline as fixed figures (``DIE_AREA`` in the flow
settings) and the floorplan check fails on any other die. The derivation above still runs at
the floorplan and warns when the outline it gives differs from the fixed one by more than one
macro step, which would mean that the cells have grown or shrunk since the freeze.

The keep-out in the south-east corner holds the loop filter of the USB4 lane PLL. It is
one fifth of the width by one third of the height, about 47 x 52 um, with a hard placement
blockage and routing blockages on M1 to M7. Signals use M1 to M7 only.

Macro rows
----------

The transmit buffer's eight macros form a row along the north edge and the receive
buffer's a row along the south edge, both starting at the west edge. The signal pins of
``fakeram_256x64`` are on its west edge on M4. In each bank pair one macro is mirrored so
that both pin edges face one channel of about 10 um, which holds the bank registers and
the hold buffers that the macros' 50 ps hold time needs. Taps in the channels are placed
by the floorplan script. Pairs stand back to back, so a row is 8 x 16.72 + 4 x 10 =
174 um long and 42 um high. The south row ends 233 - 174 - 47 = 12 um short of the
keep-out. That holds while the outline is at least 174 / 0.8 = 217 um wide, which is
while the cells stay above about 4,150 um2.

The band between the rows, 155 - 2 x 42 = 71 um high, carries the data flow from west to
east. The PCIe FIFOs and the pcie_clk tree are at the west edge, the parser is toward the
north row and the framer toward the south row, the buffer managers lie under their rows
with their descriptor macros, then come the encapsulator, decapsulator and credit unit,
and the USB4 FIFOs sit at the east edge above the keep-out. The ring node sits in the
north-east corner, which has no macros. Macros are placed by query, flush with the edges,
on the placement grid.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length available
     - Tracks
   * - west, between the rows
     - 263 (PCIe streams and L1 handshake)
     - 71 um on M4
     - 1,487
   * - east, between the keep-out and the north edge
     - 278 (USB4 streams and credit sideband)
     - 104 um on M4
     - 2,158
   * - north
     - 176 (clocks, rate selects, resets, ring, scan and test)
     - 233 um on M5
     - 4,856

core_clk is at the middle of the north edge, the PCIe clock pair near the west end and the
USB4 pair near the east end, each pair side by side so that both inputs of a mux have
matched routes. Ring, reset and test pins are on the north edge over the north-east corner.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and M8 and M9 straps
that carry the supply pins. It stops at the keep-out on every layer up to M7. Macros
connect from their M4 supply pins to the M5 straps. The core_clk tree runs on M5 to M7,
with double spacing on its root nets. The kit's width tables allow 0.024 um or 0.12 um and
more on M5, and 0.032 um or 0.16 um and more on M6 and M7, so a double-width rule is not legal
there and the tree keeps minimum-width wires.

.. list-table:: Straps of each net
   :header-rows: 1

   * - layer
     - over the band
     - over the 256x64 macros
     - over the 64x28 macros
   * - M5
     - 0.12 um every 5.4 um
     - 0.12 um every 2.16 um
     - 0.12 um every 1.08 um
   * - M6
     - 0.288 um every 5.4 um
     - 0.288 um every 2.7 um
     - 0.288 um every 1.35 um
   * - M7
     - 0.544 um every 21.6 um
     - 0.544 um every 5.4 um
     - 0.544 um every 5.4 um
   * - M8
     - 1.6 um every 10 um
     - as the band
     - as the band
   * - M9
     - 3.2 um every 40 um
     - as the band
     - as the band

M8 and M9 carry no signals, so they can be as dense as the drop needs. On the first routed
layout, with M8 every 20 um, 1.6 um M9 straps and the 64x28 macros fed through M5 and the
band's M6 alone, the drop reached 5.1% at the receive descriptor macro and 4.6% at the west
end of each macro row, which lies 20 um from the nearest VDD feed column. The straps in the
table bring both under 2.5% with the macros' power alone.

Static IR drop is judged at the workload's power with 3 mW for each 256x64 macro and 1 mW
for each 64x28 macro, 50 mW of macros in all, and it must stay within 3% on each rail,
which is 21 mV of the 0.7 V typical supply. Each macro row draws 8 x 3 = 24 mW over
174 x 42 um, which is 3.3 W/mm2, so the straps are denser over the rows than over the
band. The block is fed where the parent grid lands on the M9 straps, modelled as 16 um
pads on a 40 um grid for each net, about 24 pads a net. A 40 x 40 um tile over a row then
draws 5.3 mW of macro power, 7.5 mA per rail, so the grid from a pad to the far corner of
its tile must stay below 21 mV / 7.5 mA = 2.8 ohm with the cells' current still to come.
With feed points 50 um apart the same tile would carry 11.7 mA. The kit's measured drop of
2.7% at 1.6 W/mm2 scales to about 5.5% over the rows at that spacing, and the 40 um grid
brings the current per feed down to 64% of it. The wider pads and the denser straps over
the rows must give the rest, and the IR check on the first routed layout decides.


Post-route ECO
--------------

The routed database goes through one more stage before fill. It repairs setup and hold on
the parasitics extracted from the routed wires, in each mode at the slow and the fast corner,
and routes again only what the repair changed. Its margins are the sign-off bars, a slack of
0 after the constraints' uncertainty and derates, where the flow's own repairs before it use
20 ps for setup and 10 ps for hold. Each mode runs in an OpenROAD session of its own, because
a session keeps a mode's port delays with their reference pins until it ends. A pass runs
full, reduced and shift in turn, and the stage repeats the pass until one changes nothing.
Where a round changes cells, the nets on them get new global routes, and a second session
routes the design in detail again. It routes every signal net from its global route, not only
the changed ones, because the router's incremental mode broke on this design's routed
database: with four hold buffers inserted it reported 1.36 million markers in its first pass,
broke connections on nets that the round had not touched, and crashed. A round that changes
something therefore costs a full detailed route, about 50 minutes on 8 threads. The stage
fails after a third pass that still changes the layout, or when the routing leaves a DRC or
antenna violation. The report ``5_2_eco.rpt`` gives each mode's slack before
and after, the cells inserted, resized or moved, and the nets that were routed again.

Functional ECO
--------------

Release 1.1 is release 1.0.1's routed database with the changes that release 1.0.1's RTL
needs, made without a new implementation: the wait of *Configuration after a core reset*,
``pcie_pm_l1_ack`` and ``pcie_pm_exit`` gated and held after each low sample of the request
and a withdrawn request ended even if it is high again at its commit (*Link state and L1*),
``TX_PACKETS`` counting the pushes that the transmit buffer accepts,
drop and framing-error counts that a link reset does not cut, one configuration update
toggle for each register, core_clk reset synchronizers whose assertion reaches core_clk
logic at a core_clk edge, and ring_clk reset synchronizers whose assertion reaches the ring
node at one edge and cuts the status copy at a ring_clk edge, with the snapshot cleared as a
core reset ends (*Resets*). The frozen
scripts still build release 1.0.1's layout, and ``make eco-final``
(``flow/eco_functional.mk``) takes its ``6_final.odb`` through the steps below. No tool
computes a functional patch, so the patch is taken from a second synthesis.

1. The patched RTL (``eco/hold_config.patch`` on a copy of ``rtl/``) is synthesized with the
   frozen settings. Its netlist is the ECO's synthesized netlist for sign-off.
2. ``flow/eco_functional_cones.py`` pairs the registers of the two netlists by name and
   compares every register and macro input, first on random patterns and then by ABC's
   ``cec``. Inputs that differ are the changed ones, and the stage stops when that list is not
   the one it expects. Registers that lose their asynchronous clear are named in a second
   list, and the stage stops when another register changes its pins.
3. ``flow/eco_functional.tcl`` copies the fan-in cones of the changed inputs from the new
   netlist into the database, back to register outputs, ports and macro outputs, reconnects
   each changed input, removes every gate that no longer drives anything, replaces each
   register of the second list in its place by the patched netlist's flop, and adds the new
   flops. A new flop joins the leaf net of its nearest flop of the same clock and, outside the
   synchronizers, that flop's scan chain right after it; where a buffer behind that flop also
   drives functional loads, the chain is cut behind the buffer, at the next scan input. It
   places the new cells with every start cell locked, fills the gaps again with the flow's
   filler placement, and gives the changed nets global routes.
4. The nets whose pins changed are routed in detail with every other net held:
   ``flow/eco_functional_export.tcl`` writes the placed database as DEF,
   ``flow/eco_functional_held.py`` turns every other net into special wiring in a scratch
   block, which the router treats as fixed, and ``flow/eco_functional_splice.tcl`` writes
   the routed nets' wiring back into the database, mirrors the new cells that the scratch
   route mirrored, and checks placement, connectivity and antennas. The DEF of every net
   outside the route set must then equal the placed database's. A held net whose wires
   overlap a new cell's pin or obstruction, or come closer to it than the layer's spacing, is
   routed again too, since the router checks only what it routes. A clock or supply net
   keeps its wires: a new cell that meets one, or whose pin one covers, is mirrored about its
   vertical axis in place. A route that ends with violations frees the held nets and mirrors
   the new cells that it names and runs again, three times at most. A violation between two
   routed nets, or at a cell already mirrored, frees the held nets whose wires on M1 to M3
   pass over the new cells beside it. Where there are none, the new cell is named to move,
   and step 3 then places it again outside a blockage over its row, 2 um to each side, with
   every other cell locked. ``flow/eco_functional_named.txt`` lists what earlier routes of
   this patch named, so that the first route is the last.
5. The timing rounds of the post-route ECO run in every mode, and then the final report, the
   extraction and the GDS. A round that repairs something is routed in the database by
   ``flow/eco_functional_route.tcl``, neighbours included; no round repaired anything.

Synthesis moves the change further than the RTL diff suggests. It recodes the two-bit
``link_state`` into four flops and one unnamed flop, and ``pm_ack_level`` shares their
next-state logic, so the changed flops of the wait and of the withdrawn request are
``link_state[0]`` to ``link_state[3]``, the unnamed ``_74572_``, ``pm_ack_level``,
``grant_step``, ``regrant``, ``tx_credit_ok`` and the new ``cfg_loaded`` and
``enter_withdrawn``. The other changes add ``pcie_pm_l1_ack``, ``pcie_pm_exit`` and the
new three-bit ``exit_hold``, ``stat_packet``, the seven bits of ``drop_count`` with
``stat_drop``, the three bits of ``error_backlog`` with ``stat_framing_error``,
``config_toggle``, the 22 bits of the core's HopID copy and the new ``hop_id_toggle``,
``hop_id_toggle_seen`` and the two flops of ``u_hop_id_toggle_sync``, the 98 bits of
``core_snapshot`` and the new ``core_in_reset``. They replace the output flops of the four
core_clk reset synchronizers (``u_core_rst_sync``, ``u_core_pcie_rst_sync``,
``u_core_usb_rst_sync`` and ``u_core_ring_rst_sync``) and of the two ring_clk reset
synchronizers (``u_ring_rst_sync`` and ``u_ring_core_rst_sync``), which lose their
asynchronous clear. The random-pattern pass finds 142 changed inputs, the proof rounds three
more, and ABC's ``cec`` proves the other 21,651 register and macro inputs equal. The stage
copies 731 cone cells, most of them the 98 input multiplexers of the snapshot, whose hold and
clear changed.

The patch and its targets in ``signoff/tpa_top_eco.toml`` follow from this comparison.

.. list-table:: ECO targets
   :header-rows: 1
   :widths: 30 15 55

   * - Figure of the frozen check
     - Target
     - Derived from
   * - ``cells_moved``
     - 0
     - every start cell locked during placement; the six replaced flops take the places of
       the flops that they replace
   * - ``cells_added``
     - 747
     - 731 cells of the copied cones, the ten new flops and the six replacing flops, and
       no repair
   * - ``cells_removed``
     - 396
     - 390 gates that drove only the replaced inputs, and the six replaced flops
   * - ``nets_rerouted``
     - 1,794
     - 1,354 nets that are new or whose pins changed, the 390 nets of the removed gates,
       and 50 held nets that the route frees: 45 that earlier routes named and 5 whose wires
       meet the shapes of new cells (one each of ``exit_hold[0]``, ``exit_hold[1]``,
       ``cfg_loaded``, ``core_in_reset`` and ``enter_withdrawn``)

The new flops are ``SDFHx1_ASAP7_75t_L`` scan flops but for the two synchronizer flops,
which are plain ``DFFHQNx1_ASAP7_75t_L`` like the other synchronizers'. ``hop_id_toggle``
runs on ring_clk and joins the chain of ``u_ring_node.flit[49]`` ahead of
``u_registers.ring_status[4]``, behind the buffer that carries that flop's output to the ring
read path as well. The three bits of ``exit_hold`` run on pcie_clk and join the chains of
``u_pcie_port.in_skid_data[122]`` and ``u_pcie_port.pcie_in_ready``. ``cfg_loaded``,
``core_in_reset``, ``enter_withdrawn`` and ``hop_id_toggle_seen`` run on core_clk and join
the chains of ``u_encapsulator.queue[367]``, ``u_encapsulator.head[8]``,
``u_encapsulator.out_data[117]`` and ``u_registers.core_snapshot[3]``. The new toggle crosses
to core_clk through its own two-stage synchronizer, which the crossing check's synchronizer
entry names. Run eco-7 records the ECO of these changes.

Cell count and FIFO depth
=========================

The crossing FIFO depth moves the size most. Every FIFO entry is a row of scan flops, 128
or 129 bits, and the four FIFOs add 516 flops for each step of two in depth. At
0.36 um2 per ``SDFHx1_ASAP7_75t_R`` that is about 190 um2 of flops per step, before the
read muxes.

The depth is set by the pointer round trip. A write is seen by the reader after the
write pointer register and two synchronizer flops, and the freed entry is seen by the
writer after the read pointer register and two more. With both clocks at the same
frequency, as in the capacity run, that is about six cycles, so a FIFO of fewer than six
entries stalls the writer while the pointer is in flight. At the functional clocks one
side is at least twice as slow as the core, and the round trip is about four cycles of
the slower clock. The planned depth of 8 keeps one beat per cycle with two entries to
spare, and 6 to 12 is accepted.

We count placed instances as the standard cells and macros of the placed design after the
clock tree and its timing repair, so clock buffers and hold buffers count and well taps do
not. The first synthesis used ``FIFO_DEPTH`` 8. A second synthesis at 10 gave the cost of
one step of two entries in all four FIFOs, 2,928 cells. From synthesis to the repaired
clock tree the standard-cell count grew by a factor of about 1.175, so one step is about
3,440 placed instances.

.. list-table:: Size against FIFO depth (runs place-1 and cts-1, and one synthesis at depth 10)
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Synthesized cells
     - Placed instances after the clock tree
     - Source
   * - 6
     - about 40,130
     - about 47,160
     - estimated from the step
   * - 8
     - 43,059
     - 50,600
     - measured
   * - 10
     - 45,987
     - about 54,040
     - synthesis measured, placement estimated
   * - 12
     - about 48,920
     - about 57,480
     - estimated from the step

Depth 8 comes nearest 50,000 placed instances, so ``FIFO_DEPTH`` stays at 8. At depth 8
the placed design also holds 5,100 well taps, which makes 55,700 instances in the
database. The synthesized cell area at RTL freeze is 5,897 um2 and the macros are 11,411
um2, which with the scan flops give the 233.064 x 156.480 um outline at 53% utilization.


Verification
============

Plan
----

This specification and a Python reference model of its formats and rules come before the
RTL. The self-checking testbench is written from this specification and the interface
document by someone other than the RTL's author. It drives only the top-level ports,
models the far end of the USB4 path and the PCIe controller, and checks every packet
byte for byte, token DW included, against the reference behaviour. Its far-end model
follows the integration rule that a core or USB4 reset comes with a path reset at the far
end. Test inputs that we write ourselves are kept in ``tests/cases/``. The directed vectors
and the reset bounds that the testbench reads are written there by the reference model,
with the command that made them on the first line of the file.

Each run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it covers
   * - workload
     - Both directions at the full-mode clocks for a sustained time, TLPs of every length
       from 5 to 1031 DWs mixed with DLLPs and idle, beats that end one packet and start
       others, credits returned by the far-end model. It gives the activity for power and
       prints ``FIGURE cycles``.
   * - capacity
     - Both link clocks at the core frequency, mix A, mix B and a DLLP burst in both
       directions. Each mix is measured once the buffers have filled, over whole packet
       groups in a window of 30,000 core cycles, and rounded to the nearest beat, so the
       figure does not depend on where the window starts. It also prints the DLLP-burst figure and
       checks it against the 250 derived above, within 5%. At the end it holds back the
       far end's grants and checks the example of the interface document's *PCIe input*:
       ``pcie_in_ready`` must stay high while TLPs of 16, 8, 4, 2 and 1 slots, each
       followed by eight IDL beats, fill the last 31 free slots. Mix B follows mix A with
       no drain between them. Mix A is then measured after 4,000 cycles of mix B and
       printed as ``FIGURE tx_beats_per_1000_cycles_after_traffic`` and
       ``FIGURE rx_beats_per_1000_cycles_after_traffic``. Last, mix A is measured from the
       worst offset of *Offsets of mix A*. The far end's grants and ``pcie_out_ready`` are
       held back while the transmit buffer fills and the receive path takes 64 packets
       (plusargs ``transmit_hold`` and ``receive_hold``), then released, and the figure is
       taken over whole groups in a window of 6,000 cycles after 2,000 cycles of settling.
       It is printed as
       ``FIGURE tx_beats_per_1000_cycles_worst_offset`` and
       ``FIGURE rx_beats_per_1000_cycles_worst_offset``. The floor holds in every history,
       so ``FIGURE tx_beats_per_1000_cycles`` and ``FIGURE rx_beats_per_1000_cycles`` are
       the lowest of mix A, mix B, mix A after mix B and mix A from the worst offset, and
       the run fails when either is below 500. Outside sign-off,
       ``tests/capacity_offsets.sh`` repeats the last measurement alone (plusarg
       ``offset_only``) for the 1,562 histories of *Offsets of mix A*, set by the plusargs
       ``transmit_hold``, ``receive_hold``, ``release_delay`` and ``pad_slots``, and fails
       when a history is below 500 or below the capacity run's figure.
   * - reduced
     - The workload at the reduced-mode clocks, with the grant latency checked against
       the reduced-mode budget.
   * - resets
     - Each reset alone in mid-traffic, in full mode and ``ring_rst_n`` also in reduced
       mode, with an access on every port in the first cycle that it accepts after the
       reset ends, also after power-on. Every run checks the release edges of the table in
       the interface document's *Resets at the ports* after each release, and this run
       also checks that a beat moves on each input at edge 7 and that the node drops the
       flits of edges 1 and 2. With the far end in L1, ``LINK_STATUS`` is read at the
       second and third ring_clk edges after a core reset and at the third after a ring
       reset, against the snapshot rules of the interface document's *Registers*. It
       checks that no port accepts during a reset, that only packets inside the loss
       bounds of *Packets lost to a reset* go missing (also with each output stalled when
       its side resets), and the credit balance at the end. A PCIe reset in L1 must send
       exactly one exit-L1 packet, and no other reset any link-state packet. After a core
       reset following an odd number of configuration writes, the written HopIDs and
       ``l1_enable`` at 0 must be in effect for every packet (in release 1.0.1's bench the
       far end first holds back for 200 ns). After a ring reset the core must keep them. It includes the USB4
       reset with 40 one-slot packets held.
   * - rate_switch
     - Both rate selects switched together, full to reduced and back, with both links
       idle and both input clocks of each mux running, and traffic checked after each
       switch.
   * - hec_errors
     - Bad HEC in the first, a middle and the last segment and in one-segment packets,
       including a corrupted length field longer and shorter than the packet, each
       protocol error of the drop rules, framing errors on ``pcie_in``, the counters
       (``FRAMING_ERRORS`` per DW and ``RX_DROPS`` per segment, from the reference model),
       and all 64 credits back at the far end at the end.
   * - credits
     - Credit starvation, ``pcie_out_ready`` held low while the far end spends every
       credit on minimum packets (nothing dropped, ``usb_in_ready`` high throughout),
       the grant latency of every credit at the ports, and a freed slot and a returned
       credit in one cycle.
   * - l1
     - L1 entry and exit from each side, from both sides at once, with ``l1_enable`` at
       0, a request withdrawn before the acknowledge, and the credit balance after L1
       cycles with no data traffic.
   * - ring
     - Reads and writes of every register, back-to-back flits, forwarding of flits for
       other nodes and of answers, writes to read-only and unused addresses, and counter
       reads against the traffic sent. A ring reset between edges with a flit, a read of
       ``HOP_ID`` and a write of ``CONTROL`` held in the node, each of which must leave
       whole at the first edge, and a ring reset followed by a write of one register
       alone.
   * - l1_exit
     - The far end's exit-L1 packet swept across the fall of the request in 0.5 ns steps,
       the request low for 1, 2 and 3 pcie_clk cycles in L1 and then an exit-L1 packet,
       and a request withdrawn and raised again while its enter-L1 packet waits for a
       credit, with and without a TLP between, with the credits granted at once and one
       packet at a time. Both modes. Every run checks after each pcie_clk edge that
       ``pcie_pm_l1_ack`` and ``pcie_pm_exit`` are low after a low sample of the request.
   * - pcie_reset_count
     - A PCIe reset just after a TLP's last beat, in full mode and at equal clocks, with
       ``TX_PACKETS`` against the packets sent, and a PCIe reset 3.25 to 12.25 ns after a
       beat of four framing-error DWs, with ``FRAMING_ERRORS`` at +4 or +0.
   * - core_reset
     - The wait after a core reset (*Configuration after a core reset*), with ``HOP_ID`` and
       ``CONTROL`` written to values other than their reset values. A core reset alone in
       mid-traffic in full and reduced mode at three ring_clk phases, with the far end
       sending as soon as it holds credits and ``pcie_in`` offered from its first cycle.
       Every packet must arrive with the written HopIDs and the drop and error counters
       stay 0. Also an L1 request in the wait with ``l1_enable`` written 0 and 1, a core
       reset at seven points around a configuration write, ``ring_rst_n`` held 1 us past the
       core's release, both resets released together and 25 ns apart in each order, a
       USB4 reset inside the wait, the ring released first with a write before the core's
       release, and a ring reset inside the wait before ring edge 3 and well after edge 4.
       After every core reset, power-on included, the first grant must come inside its
       window after the later release of ``core_rst_n`` and ``ring_rst_n``, no grant while
       ``ring_rst_n`` is low, nothing on ``usb_out`` and ``pcie_pm_l1_ack`` low before the
       earliest grant, and the grants of 3 or 4 (full) or 6 or 7 (reduced) after it.

The bench of release 1.1 is the one under ``tb/`` with the patch ``eco/hold_config.patch``,
which adds the core_reset, l1_exit and pcie_reset_count runs and changes the resets run in
three places. The far end no
longer holds back after a core reset, the edge-5 rule for the first grant applies after a
USB4 reset alone, and in full mode a segment sent at edge 7 after a core reset, before the
far end holds a credit, must be dropped and counted as a protocol error. The far-end model
grants as soon as ``usb_in_ready`` rises and asserts that it never grants earlier. The bench
under ``tb/`` stays as release 1.0.1 signed it off.

At the ports, the credits run checks that each packet's credits come back on
``usb_credit_out`` within 6 core cycles and 4 usb_clk cycles after the packet's final
beat is taken on ``pcie_out``. The slot is freed before that beat leaves, so this is
looser than the loop budget. The cycle-level Murphi model checks the exact budget of 2 core
and 4 usb_clk cycles for the pipeline of ``tpa_credit_link`` and the USB4 port. Assertions in
the RTL guard both ends of the loop: ``tpa_credit_link`` bounds every credit count at 64 and
checks that the grant counter changes one bit a step, and ``tpa_usb_port`` bounds every grant
and every received batch at 64.

Surviving mutants
-----------------

The sign-off mutant check changes one bit of the RTL at a time and runs the testbench. Two
of its mutants are caught only by the exact checks above. One loses the reset of the first
stage of the ring end's reset synchronizer for the configuration and status crossing
(``u_ring_core_rst_sync``), so that end leaves reset one ring_clk edge early. The resets
run then reads ``LINK_STATUS`` as 0 at the edges where the snapshot held through the reset
is due. The other holds the parser's admission request high for every beat, so a beat that
starts no packet waits a cycle after each descriptor write next to a full buffer. The
capacity run's acceptance check then sees ``pcie_in_ready`` fall.

One mutant survives. It removes the encapsulator's one-cycle wait after a credit spend before
it commits a link-state packet (``spend_valid`` held at 0 in ``link_state_settled``). That
wait is redundant in almost every case: after a packet or link-state start the command
register is full in the next cycle, which blocks a link-state start anyway, and the credit
unit's compare already counts the spend. What is left is the repayment of a packet held in
the reader after a USB4 reset while the command register is empty. An exit-L1 request that
becomes pending in exactly the next cycle is then committed one core cycle earlier. It
still spends a credit that is held, still leaves after the repaid packet, and the packets
after it keep their order, so at most the cycle at which it and the next packet reach
``usb_out`` moves, by one core cycle. The interface leaves that cycle free, so no check at
the ports can tell this mutant apart.

Measured capacity
-----------------

.. list-table::
   :header-rows: 1

   * - Traffic
     - Direction
     - Ceiling
     - Required
     - Measured
   * - mix A
     - transmit
     - 550
     - 500
     - 550
   * - mix A
     - receive
     - 611
     - 500
     - 611
   * - mix A after mix B
     - transmit
     - 550
     - 500
     - 524
   * - mix A after mix B
     - receive
     - 611
     - 500
     - 550
   * - mix A from full buffers
     - transmit
     - 550
     - 500
     - 524
   * - mix A from full buffers
     - receive
     - 611
     - 500
     - 550
   * - mix B
     - transmit
     - 921
     - 500
     - 898
   * - mix B
     - receive
     - 921
     - 500
     - 897
   * - DLLPs alone
     - transmit
     - 250
     - none
     - 250
   * - DLLPs alone
     - receive
     - 250
     - none
     - 250

The capacity run reports the lowest of the mix A and mix B rows for each direction, 524 for
transmit and 550 for receive, and the sweep of *Offsets of mix A* found no history below
them. After mix B the transmit buffer is full, so mix A runs at the worst offset there as
well. Mix B loses about 2.5% against the first bank mapping, with the buffer full and the
writer behind the reader. Short TLPs of three lines, which no requirement covers, now meet
more often than before and measured 559 to 633, all above 500.

Other simulations
-----------------

A short four-state simulation with Icarus runs the synthesized netlist with the kit's cell
models and the behavioural SRAM models. It holds every reset low with all clocks running,
releases them, and checks for 2,000 core cycles that no control output is unknown. The control
outputs are ``pcie_in_ready``, ``pcie_out_valid``, ``pcie_pm_l1_ack``, ``pcie_pm_exit``,
``usb_in_ready``, ``usb_out_valid``, ``usb_out_last``, ``usb_credit_out_valid``,
``ring_out_valid`` and ``scan_out``. The same run without resets must fail, which shows that
the check can see an unknown output.

The scan shift simulation runs on the stitched netlist in shift mode, with ``test_mode``
and ``scan_en`` at 1 and every clock at 100 MHz. It shifts a pattern through each of the
16 chains and checks that it comes out unchanged after exactly the chain's length.

The clock mux is built from kit cells, so its simulation runs it as a netlist of the kit's
cell models. It switches the mux both ways many times with both inputs running, at the PCIe and
USB4 clock pairs and at random pairs, and checks that no output pulse is shorter than half the
faster input's period (1.0 ns for pcie_clk and 1.6 ns for usb_clk), that the output follows the
selected input, and that ``test_mode`` passes the first input. Two broken muxes, one without
the cross-coupling of the enables and one with rising-edge enable flops, must fail it. A report
per mode gives skew and insertion of every domain, pcie_clk and usb_clk through their muxes.

The same switching runs again on the routed layout. The cells that each mux and one leaf of its
tree depend on (the port buffers, both muxes and the tree buffers on the way) are cut from the
final netlist by query and simulated in Icarus with SDF delays written at SS and at FF. Both
inputs run at random phases, and both selects change together at random times, each standing
100 to 300 ns, over 800 times each way at each corner. Each pulse at the mux output and at the
leaf must be no shorter than half the faster input's period, less the distortion that the
steady clock itself shows at that point, because the tree's rise and fall delays differ. The
delays must agree with the timer's within 2 ps. The report also gives the timer's rise and
fall arrival of the steady full-rate clock at every stage from the port to the leaf, so the
distortion in the bound can be traced to its cells. The two broken muxes, applied to the same
database, must fail it.

The hand-off Liberty models are checked in a wrapper that holds the block as one instance of
its models, the setup model for setup and the ``_min`` model for hold, against flat timing of
the routed block in every mode at SS and FF. The flat side is timed as sign-off times it, with
every derate of the constraints, propagated clocks and clock reconvergence pessimism removal.
The wrapper applies no derate, because the models carry the block's own. It gives each port
the delays of the integration notes, the budget B moved by the mean clock arrival A of its
clock (an input delay of B + A and an output delay of B - A), with the specification's driver
and load. The resets, which are bounded by ``set_max_delay`` from the port alone, and the
ports held by case analysis are left out, since neither side has a clocked path through them.

Every figure of the models is computed from the worst flat path of its arc, so the wrapper
repeats that path's slack. The two driver delays that the models take off, into the data pin
and into the clock pin, come from the kit's ``BUFx4_ASAP7_75t_R`` table exactly as the timer
takes them. What remains is rounding. The timer keeps times in single precision, about
0.001 ps at 10 ns, and a slack or a model figure is a sum of some tens of such terms, so we
allow 0.05 ps. That is the bound on optimism (wrapper slack above flat slack).

Pessimism (wrapper slack below flat slack) has a second source, an arc that flat paths of
several budgets share. ``scan_en`` in shift has a budget on each of the four clocks, but the
model has one setup and one hold figure for each capturing clock, which takes the worst of
the four launches, so a launch on another budget can read that figure too. At FF this costs
1.78 ps on the setup slack of ``scan_en``, and nothing at SS. With the 0.05 ps of rounding the
bound on pessimism is 2.0 ps. Every other port reads the arc of its own worst path.

The full-mode run with the reduced mode's models, a run with the setup model used for hold,
and a run with models measured without derates or pessimism removal, as the models of
release 1.0 were, must fail.


Model checking
==============

The credit and link-state protocol is a main job of the block, so it is model-checked
with Murphi (``rumur``) before its RTL is written. ``make model`` runs the models outside
CI. There are two models, each at the smallest size at which requests collide.

The message model has both ends of one path, each with a transmit and a receive side,
link-state packets, drops with their credit returns and resynchronization, a USB4 reset at
either end with the path reset at the far end, and L1 from both sides. A message that a
state does not expect is an error. It checks the following.

* Ownership. Every credit is in exactly one place: held by the sender, spent on a
  segment in flight, standing for an occupied receive slot, pending, or in a grant in
  flight, so the sum per direction is always the number of slots.
* Data. A segment never arrives without a credit, and never lands in an occupied slot.
* Order. PCIe packets come out whole and in order, or are dropped and counted, and the
  later segments of a dropped packet never start a new one.
* Deadlock. From every reachable state the path can drain with every credit back at its
  sender.
* Wake. A controller in L1 is always woken when the far end leaves L1.

The pipeline model has the receive side of ``tpa_credit_link`` and the grant end of the
USB4 port edge by edge, with the count update and compare register, the pending count, the
Gray grant counter, the far-held count, the receive buffer's registered count of free
slots, the two-flop synchronizer and the difference register, and only the stalls and
bypasses that this specification states. Between two usb_clk edges it takes 3 to 7
core_clk edges, which covers both functional modes. It checks the same ownership in every
cycle, that the far-held count never exceeds the slots, and that every freed slot reaches
the compare register in one core cycle, the Gray counter in the next and
``usb_credit_out`` within 4 usb_clk edges after that.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - message
     - 2 slots in each direction, packets of 1 or 2 segments
     - 579,960
     - 21 s
     - no error
   * - pipeline
     - 4 slots, grant counter modulo 8
     - 149,184
     - 3 s
     - no error

Both runs used two threads. The message model sends data in one direction and link-state
packets in both. With data in both directions it has 5,865,951 states and took 4 minutes
12 seconds, so ``make model`` runs the one-direction version. The message model lets the
controller take receive traffic in L1, so it does not check whether receive traffic should
wake the controller. The pipeline model covers the grant direction only. The transmit
credits cross the other way with the same kind of Gray counter, and the assertions in
``tpa_credit_link`` check them in every simulation. Neither model covers the ring
registers.

The models forced these decisions about what is seen at the ports, and the RTL follows
them. Each was checked by running the models without it.

* A link-state packet spends one credit, which comes back when the packet is consumed. A
  segment with a bad header returns one credit, and a dropped packet returns one for each
  of its stored segments.
* A link-state packet is never sent between the segments of one packet. Otherwise a bad
  first segment ends its resynchronization at the link-state packet, and the next segment
  arrives with no packet open.
* A segment with a bad HEC and a USB4 reset raise ``pcie_pm_exit`` while our side is in
  L1, since either may have lost the far end's exit-L1 packet.
* ``pcie_pm_l1_ack`` rises only if the core's copy of the request is still high when the
  enter-L1 packet is committed. Otherwise the exit-L1 packet follows at once and the
  acknowledge stays low.
* Every freed slot steps the Gray grant counter two core cycles later, and a credit
  returned in the same cycle waits in the pending count, so every freed slot meets the
  grant budget. The budget needs 4 usb_clk cycles, because with 3 the pipeline model finds
  a step that the first synchronizer flop takes one edge late.
* After a USB4 reset a slot freed in the last cycle of the reset is still granted.

The first design review and its later additions are kept in the *Sieradz-TPA design
review* document.
