==========================
Sieradz-TPA design review
==========================

The specification was reviewed before any design work by working concrete cases through
it, and it was changed for every fault shown. Rows 1 to 10 are the first review. Rows 11
to 14 are a second review of the credit, reset and drop rules, made the same way. Row 16 is
the fault that the functional ECO of release 1.1 mends, and rows 17 to 22 are the review of
that change, made on the requirements, the specification and the change alone. Rows 23 to
26 are four defects at the ports that the same ECO mends, found by testing the patched RTL
at the ports, and rows 27 to 30 are the review of their mend, made on the requirements,
the plan and the change alone. Rows 31 and 32, with row 28, are three defects of that mend
found the same way. Row 33 comes from the review of their mend, made on the requirements,
the plan and the change alone, which also found the acknowledge's part of row 31 and the
framing errors of a beat cut by a reset in row 32. Row 34 and the ring node's part of row
33, which that ECO mends as well, were found by testing the patched RTL at the ports. Runs of
the testbench are named by their ``+test`` value, and checks of the sign-off command by
their names. A row marked as a sign-off check is judged on a synthesized or placed design,
so it is covered by a later run of the flow and not by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With grants batched at a threshold of 8 and a Gray counter that steps once a cycle,
       the eighth credit leaves after 9 core and 4 usb_clk cycles, and the first slot of
       a batch waits for the rest. Any threshold of 6 or more misses 6 + 4.
     - serious
     - No batching. Every freed slot steps the grant counter in the next cycle, and the
       framer frees at most one a cycle. The count update and compare are the transmit
       need check and the receive overrun check. The loop takes 2 core and 4 usb_clk
       cycles.
     - credits run (grant latency of every credit at the ports in both modes) and reduced
       run, and assertions at both ends of the loop: the credit unit bounds every count and
       checks that the grant counter changes one bit a step, and the USB4 port bounds every
       grant and every received batch at 64.
   * - 2
     - Crossings bounded at one destination period (up to 6.4 ns into usb_clk) let a
       core-launched Gray pointer change four times in flight. Sampling 0100 between
       0010 and 0110 decodes an entry never written or a credit never freed. In reduced
       mode the loop also takes 33.9 ns against 31.2 ns.
     - serious
     - Every crossing is bounded at the smaller of its two periods, 0.941 ns wherever
       core_clk is one of them, with hold cut.
     - sign-off checks crossings and constrained in run signoff-2, in every mode, and
       ``tests/crossing_bounds.tcl``, which holds every crossing path to its bound
   * - 3
     - A core reset alone clears our transmit credits while the far end still counts all
       of them as ours, so no grant ever comes and the link hangs. FIFO ends that keep
       their pointers make the USB4 port send stale beats with good HECs.
     - serious
     - A core reset resets the whole tunnel, every FIFO end and both credit crossings,
       holds every valid and ready low until all ends are out of reset, and restarts the
       credit exchange. It must come with a path reset at the far end, which the
       integration notes state.
     - resets run, ``core_rst_n`` alone in mid-traffic with an access in the first cycle
       after and a credit balance at the end
   * - 4
     - With credits of 64 bytes, a 640-byte packet sent as 256, 256 and 128 bytes with
       a bad HEC in segment 2 is dropped and its 10 credits never come back. After about
       26 such drops the far end has none of its 256 left.
     - serious
     - One credit is one tunneled packet. Every segment returns its credit when its slot
       is read or dropped, and a segment with a bad header returns one although nothing
       was stored.
     - hec_errors run, errors in the first, middle and last segment, ending with 64
       credits at the far end
   * - 5
     - A ring reset alone in reduced mode returns a rate-select register to its default
       and moves both clock muxes in mid-traffic, so each 4 ns beat is taken twice.
     - serious
     - The rate selects are static input pins from the dock's clock register, not ring
       registers.
     - resets run, ``ring_rst_n`` alone in reduced mode in mid-traffic. Case analysis on
       both select pins in every mode is judged by the sign-off checks sdc and clocks in
       run signoff-2.
   * - 6
     - After an odd number of configuration updates the ring-side toggle is 1, and a ring
       reset clears it, so the core sees an update of default values. The L1 toggles give
       a false L1 event after a PCIe reset the same way.
     - serious
     - A reset of either end of a toggle or handshake crossing resets both ends, and the
       receiver ignores the crossing while either end is in reset.
     - resets run, each reset alone after an odd number of configuration writes and of
       L1 handshakes, with a PCIe reset in L1 sending only its exit-L1 packet, the written
       configuration back after a core reset without a ring write, and the core's
       configuration kept through a ring reset
   * - 7
     - With 256 credits of 64 bytes, the far end can send 65 one-line read requests while
       ``pcie_out_ready`` is low. The 65th has a credit but no descriptor.
     - serious
     - Slots of 256 bytes, one per tunneled packet, so 64 credits match the 64
       descriptors.
     - credits run, ``pcie_out_ready`` low while the far end spends every credit on
       minimum packets
   * - 8
     - The parser stripped the STP token, so a rebuilt STP had no sequence number and
       every TLP failed its LCRC at the far controller. The DW rotator also left SDP bytes
       in the stored DLLP, which the framer then doubled.
     - serious
     - Each packet is stored with its token DW, and the framer passes stored packets
       through and adds only idle fill.
     - workload run, mixed TLP and DLLP beats checked byte for byte with tokens and LCRCs
       at ``pcie_out``
   * - 9
     - Every packet started in bank 0 and the descriptor macro is single-port, so
       back-to-back DLLPs ran at 0.25 beats a cycle and read requests with Acks at 0.44,
       below the 0.5 required.
     - serious
     - Line k of slot s lives in bank (k + s) mod 4, since changed to (k + 2s) mod 4
       (row 15), and descriptor writes pass a four-entry flop queue. The figures are stated for minimum-size TLPs with DLLPs at
       link-layer rates and for full-size TLPs. A burst of DLLPs alone runs at 250 beats
       per 1,000 cycles, half the figure, as the specification derives.
     - capacity run, both mixes at 500 beats per 1,000 core cycles or more. The DLLP
       burst figure is not measured yet.
   * - 10
     - Each macro row draws 24 mW over about 174 x 42 um, over 3 W/mm2. With one feed
       point per bump 50 um apart, the kit's 2.7% at 1.6 W/mm2 scales to about 5.5%
       over the rows.
     - serious
     - Sparse M7 straps, denser straps over the rows, and feed points modelled as 16 um
       pads on a 40 um grid for each net.
     - sign-off check ir: 5.1% in run signoff-1, which made the straps over the 64x28
       macros and M8 and M9 denser, and 2.45% on VDD and 1.78% on VSS in run signoff-2;
       ``tests/grid_check.py`` holds the grid and the feed points
   * - 11
     - A USB4 reset alone while the receive buffer holds 40 one-slot packets grants the
       far end 64 credits, so it can send 64 packets into 24 free slots.
     - serious
     - After a USB4 reset alone the receive side grants only the slots that are free
       when its core end leaves reset, 24 in this case, and the rest as they drain.
       Partial packets in both directions are dropped.
     - resets run, ``usb_rst_n`` alone with 40 one-slot packets held
   * - 12
     - After a bad HEC the length field cannot be trusted, so the decapsulator cannot
       tell where the bad packet ends and how many credits it took.
     - serious
     - Both USB4 streams carry a last-beat mark. After a bad HEC the decapsulator
       discards beats up to the mark and returns exactly one credit.
     - hec_errors run, bad HEC with a corrupted length field longer and shorter than
       the packet
   * - 13
     - When the first segment of a multi-segment packet is dropped, its later segments
       are taken for new packets and delivered as if whole.
     - serious
     - The header carries first and last segment marks under the HEC. After a drop,
       segments are discarded, one credit returned for each, until a good header with
       the first mark arrives.
     - hec_errors run, bad HEC in the first segment of a three-segment packet
   * - 14
     - A link-state packet that spends no credit can arrive when every receive slot is
       taken. If it spends one that the receiver never returns, every L1 entry and exit
       loses a credit until none is left.
     - serious
     - Every tunneled packet spends one credit, link-state packets included, and the
       receiver returns a link-state packet's credit as soon as it has consumed it.
     - l1 run, credit balance after more L1 cycles than there are credits
   * - 15
     - Measured after other traffic, minimum-size TLPs with DLLPs ran at 423 beats per
       1,000 cycles in both directions. With line k of slot s in bank (k + s) mod 4, the
       last line of a two-line packet and the first line of the next share a bank, and the
       writer and the reader locked into meeting on every packet.
     - serious
     - Line k of slot s lives in bank (k + 2s) mod 4, so a stream of one- and two-line
       packets never uses one bank twice in a row. This RTL change was made after the
       freeze, on the failing capacity test.
     - capacity run, mix A after mix B and from full buffers at 500 beats per 1,000 core
       cycles or more, and the offset sweep ``tests/capacity_offsets.sh``
   * - 16
     - After a core reset alone the core ran on the reset values of ``CONTROL`` and
       ``HOP_ID`` for up to 20 ring_clk cycles while our 64 grants had already left. A far
       end that sent at once had its packets checked against HopID 1 and dropped, a TLP
       taken on ``pcie_in`` left with HopID 1 once far-end credits arrived, and an L1
       request was judged against ``l1_enable`` 1. Release 1.0.1 made the far end wait
       200 ns instead.
     - serious
     - Functional ECO on release 1.0.1's layout. The flag ``cfg_loaded``, set when the core
       sees the second status request after the crossing leaves reset, holds the grant
       counter, the start of tunneled packets and the L1 machine after a core reset. The
       far end's wait is dropped.
     - core_reset run of the patched bench, core reset alone in mid-traffic with written
       HopIDs, a far end that sends as soon as it holds credits and TLPs offered from the
       first cycle that ``pcie_in`` accepts; it fails on release 1.0.1's RTL (fault
       ``tests/cases/eco_frozen_rtl.patch``)
   * - 17
     - Present in release 1.0.1. The far end leaves its path reset with us, as the
       integration notes allowed, and grants 64 credits in its first cycle. Our USB4 side
       leaves reset at usb_clk edge 2 or 3 and ignores the grant, the far end counts the
       credits as ours, and nothing ever leaves on ``usb_out``.
     - serious
     - Integration rule: the far end sends its first grant after a reset only once
       ``usb_in_ready`` has risen or our first grant has arrived. No RTL change.
     - core_reset and resets runs of the patched bench, whose far-end model grants as soon
       as ``usb_in_ready`` rises and asserts that it never grants earlier
   * - 18
     - The port table still gave edge 5 for the first grant after a core reset, did not
       name ``ring_rst_n`` as holding it, and the integration notes still said that our
       first grants leave within a few usb_clk cycles.
     - moderate
     - The table gives the first grant after a core reset as a window after the later
       release of ``core_rst_n`` and ``ring_rst_n``, and the integration notes say when the
       tunnel starts and that a ring reset in the wait holds it.
     - core_reset run of the patched bench, first grant checked against the window in full
       and reduced mode
   * - 19
     - A USB4 reset from 20 to 70 ns after a core release delays the first grant to
       88.5 ns in full mode, past the stated 78.4 ns.
     - minor
     - The first grant comes at the later of the configuration bound and edge 5 after the
       release of ``usb_rst_n``.
     - core_reset run of the patched bench, USB4 reset inside the wait
   * - 20
     - The bound left out the third edge that the ring end's reset synchronizer may take,
       and rounded 78.45 and 91.25 ns down.
     - minor
     - Edges given as 2 or 3 and 6 or 7, and the bound as 78.5 and 91.3 ns.
     - core_reset run of the patched bench, first grant at three ring_clk phases in each
       mode
   * - 21
     - With both resets low, the ring released first and ``HOP_ID`` written before the core
       is released, the reload carries the written words, while the change said the core
       would hold the reset values.
     - minor
     - The core's copy is what the ring registers hold when the crossing leaves reset.
     - core_reset run of the patched bench, both resets with the ring released first and a
       write before the core's release
   * - 22
     - A ring reset inside the wait after a core release leaves the core with the reset
       values or the written ones, depending on an internal event that no port shows.
     - minor
     - The interface document gives the boundary in ring_clk edges and core_clk cycles,
       and firmware writes both registers again after any ring reset.
     - core_reset run of the patched bench, ring reset before ring edge 3 and well after
       edge 4 of the wait
   * - 23
     - Reduced mode, both sides in L1. The far end's exit-L1 packet moves on ``usb_in``
       about 9 ns before the controller lowers ``pcie_pm_l1_req``. The request is sampled
       low at two pcie_clk edges and ``pcie_pm_exit`` rises at the third, 12.0 ns after the
       fall, because the core sets the exit level from its copy of the request, which is
       two core_clk flops late.
     - moderate
     - The PCIe port gates its ``pcie_pm_exit`` register with the request, so the output
       is low after every pcie_clk edge that samples the request low. The L1 handshake
       gives that bound in place of 4 core and 4 pcie_clk cycles.
     - l1_exit run of the patched bench, the far end's exit-L1 packet swept across the
       request's fall in 0.5 ns steps in both modes, and a check of the rule after every
       pcie_clk edge of every run (fault ``tests/cases/eco_fault_exit_ungated.patch``)
   * - 24
     - Full mode. A DLLP and a 5 to 12 DW TLP, then ``pcie_rst_n`` low for 4 ns from
       2.25 ns after the TLP's last beat. One packet leaves on ``usb_out`` and
       ``TX_PACKETS`` reads 0, since the buffer takes the parser's descriptor at the edge
       at which the parser's reset clears its count. The same with the link clocks at the
       core clock's frequency.
     - minor
     - The count flop leaves the parser's reset and follows every push that the buffer
       accepts. The buffer's ready is low in a core reset, which clears it. Of the other
       hand-overs from a unit under a link reset, the framer and the encapsulator gate
       their valid with that reset, and a packet that the decapsulator hands to the
       receive buffer as a USB4 reset begins is counted in ``RX_PACKETS`` when it is sent.
     - pcie_reset_count run of the patched bench in full mode and at equal clocks, and a
       check of ``TX_PACKETS`` after the PCIe resets of the resets run (fault
       ``tests/cases/eco_fault_count_in_reset.patch``)
   * - 25
     - ``HOP_ID`` is 0x0123_0456 and in effect. ``ring_rst_n`` is low for 25 ns alone and
       ``CONTROL`` is then written with the value that the core holds. TLPs leave with
       HopID 0x001 and far-end packets for 0x123 are dropped, because one update toggle
       served both registers and the core copied both. Writing ``HOP_ID`` first carries
       ``l1_enable`` 1 into the core the same way.
     - serious
     - One update toggle per register, each with its own synchronizer, and the core copies
       only the register whose toggle changed. The reload after a core reset flips both.
       The interface says that the core's copy of each register follows the writes to that
       register.
     - ring run of the patched bench, a ring reset followed by a write of ``CONTROL``
       alone under traffic and by a write of ``HOP_ID`` alone with ``l1_enable`` written 0
       (fault ``tests/cases/eco_fault_shared_toggle.patch``)
   * - 26
     - The core_clk reset synchronizers clear their output flop asynchronously, so a PCIe
       or USB4 reset reaches the framer, the encapsulator, the credit unit and through them
       the buffer managers at any point of a core_clk cycle, 3 to 17 logic levels deep. A
       USB4 reset as the encapsulator starts a packet can leave its descriptor in neither
       register, and a PCIe reset at the framer's last read of a slot can free it twice or
       not at all.
     - serious
     - In the four core_clk synchronizers only the first flop has the asynchronous clear.
       The second, the synchronizer of the assertion, takes it at the next edge, so a reset
       begins at a core_clk edge. The release keeps its edge.
     - crossings, a sign-off check: the reset entry for core_clk admits only the first
       flop of each synchronizer, and fails on release 1.0.1's synchronizers (fault
       ``reset_clear_kept``, which puts the clear back in the ECO layout's database)
   * - 27
     - The flop that takes the asynchronous clear of the first stage can go metastable when
       the clear falls in its sampling window, and it drives the whole reset net at once,
       so it has only the slack of that net to settle.
     - minor
     - None. A reset is a rare event, and the reset nets' setup slack is the flop's time
       to settle. Listed among the known weaknesses.
     - not tested; the kit gives no settling constant for its flops
   * - 28
     - A core reset that falls close to a ring_clk edge at which the ring takes a status
       snapshot can leave the ring's copy a mix of the old and the new snapshot, since the
       ring_clk crossing reset still clears at once and gates that copy's enable.
     - moderate
     - The ring_clk crossing synchronizer's output flop loses its asynchronous clear, as
       in core_clk, so a core reset reaches the copy's enable at a ring_clk edge and a
       snapshot lands whole. The ring can still copy at its first edge after the fall, so
       the core clears its snapshot as its reset ends instead of as it begins. The release
       keeps its edges, and with them the first grant's bounds.
     - core_reset run of the patched bench, a core reset 0.5, 2, 5 and 9 ns before
       the ring_clk edge at which a snapshot lands, read during the reset and at the second
       and third edges after the release (faults
       ``tests/cases/eco_fault_ring_copy_async.patch`` and
       ``tests/cases/eco_fault_snapshot_cleared_early.patch``); crossings, a sign-off
       check: the ring_clk reset entry admits only the first flop of the crossing
       synchronizer (fault ``ring_reset_clear_kept``)
   * - 29
     - A core reset while core_clk is stopped never reaches the core ends of the FIFOs, and
       the PCIe end can leave reset and take beats against a stale read pointer.
     - minor
     - None. The interface requires the clocks that a reset reaches to run while it is
       low.
     - not tested
   * - 30
     - Resets shorter than two cycles of the slowest clock they reach (1 ns ring, core or
       USB4 pulses) can copy reset values into the core, set ``cfg_loaded`` early or
       count a stale credit value as a grant.
     - minor
     - None. The interface gives the shortest low time of each reset, which these pulses
       break.
     - not tested
   * - 31
     - Full mode, both sides in L1 and ``pcie_pm_exit`` high after the far end's exit-L1
       packet. The controller lowers ``pcie_pm_l1_req`` for one pcie_clk cycle and raises
       it again. ``pcie_pm_exit`` is low for one cycle and high again at the next three
       edges, since the exit level of the ended residency is still on its way back from
       the core. Reduced mode does the same.
     - moderate
     - The PCIe port holds ``pcie_pm_exit`` low at the five pcie_clk edges after each
       edge that samples the request low, which covers the core's clear and the
       synchronizer with a late resolution. ``pcie_pm_l1_ack`` comes back the same way,
       so it is gated with the request and held as well.
     - l1_exit run of the patched bench, the request low for 1, 2 and 3 pcie_clk
       cycles in both modes, then an exit-L1 packet in the new residency (faults
       ``tests/cases/eco_fault_exit_unheld.patch`` and
       ``tests/cases/eco_fault_ack_unheld.patch``)
   * - 32
     - Full mode. A bad HEC on the last segment of a packet with 16 stored segments, then
       ``usb_rst_n`` low 7 to 22.5 ns after that beat. ``HEC_ERRORS`` advances by one and
       ``RX_DROPS`` by 0 to 16 instead of 17, since the USB4 reset clears the drops that
       the decapsulator still owes to the counter. The parser's framing-error backlog is
       cleared by a PCIe reset the same way.
     - minor
     - Both backlogs run on the core reset, which alone clears the counters. A drop is owed
       from the edge that registers its HEC or protocol error, and a framing error from the
       edge at which the parser finishes its beat, unless the PCIe reset begins at that
       edge and throws the beat away.
     - resets run of the patched bench, a USB4 reset 4.25 to 25.25 ns after a bad
       last segment with 16 stored ones, and pcie_reset_count run, a PCIe reset 3.25 to
       12.25 ns after a beat of four framing-error DWs (faults
       ``tests/cases/eco_fault_drops_in_link_reset.patch`` and
       ``tests/cases/eco_fault_framing_in_link_reset.patch``)
   * - 33
     - ``ring_rst_n`` falls within the setup and hold window of a ring_clk edge while a
       flit is in the node. The node's flops take the synchronous reset at that edge one
       by one, so ``ring_out_valid`` can stay high for a cycle with some data bits already
       0, a flit that was never sent. ``usb_credit_out_valid`` with its count can do the
       same as a USB4 reset falls.
     - minor
     - The ring reset synchronizer's output flop loses its asynchronous clear, as in the
       crossing reset, so the node and the register defaults take the reset at the edge
       after the first one that samples it low, and ``ring_out_valid`` falls there. The
       PCIe and USB4 synchronizers keep their clear, because the FIFO ends rely on the link
       ends' flops falling at once, and the far end's path reset and the controller's
       data-link reset discard what leaves as they fall. Listed among the known weaknesses.
     - ring run of the patched bench, a ring reset between edges with a flit and a
       request in the node (fault ``tests/cases/eco_fault_ring_node_async.patch``);
       crossings, a sign-off check: the ring_clk reset entry admits only the first flop
       of each ring_clk synchronizer (fault ``ring_node_clear_kept``). The PCIe and USB4
       part is not tested, since zero-delay simulation applies the fall at one edge.
   * - 34
     - Full mode, ``l1_enable`` at 1 and every credit spent. The controller raises
       ``pcie_pm_l1_req``, and the enter-L1 packet waits for a credit. The controller
       lowers the request, sends a TLP, raises the request again and holds it, and then
       the far end grants. ``usb_out`` carries the enter-L1 packet and the TLP, and
       ``pcie_pm_l1_ack`` rises, but no exit-L1 packet is sent, since the core judges the
       request only at the commit. Reduced mode, and a request low for one pcie_clk cycle,
       do the same.
     - moderate
     - The core notes a fall of its copy of the request while the enter-L1 packet waits,
       and at the commit goes to the exit-L1 packet. The request that is high then is a
       new one and waits for its own enter-L1 packet, after the TLP.
     - l1_exit run of the patched bench, the request withdrawn and raised again while
       the enter-L1 packet waits, with and without a TLP between, in both modes (fault
       ``tests/cases/eco_fault_withdrawn_ignored.patch``)
