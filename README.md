# Sieradz-TPA

Sieradz-TPA is the USB4 PCIe tunnel adapter of a dock controller. It takes the data-link
stream of the dock's PCIe controller, stores each TLP and DLLP in a 16 KB transmit buffer until
the far end grants path credits, and sends it as tunneled packets of at most 256 payload bytes
with a 32-bit header. The receive direction checks and strips the headers, holds the payload in
a second 16 KB buffer and rebuilds the framed PCIe stream with idle fill, returning credits as
the buffer drains. The block is one flat level, `tpa_top`, in ASAP7 at 1.0625 GHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` macros, in the modes full, reduced and shift.

![Layout of run signoff-3](runs/signoff-3.png)

The picture is the routed layout of run signoff-3, drawn from its GDS by
`flow/layout_picture.py` (M2 to M7 and the macro outlines). The GDS of run signoff-5, the
release run of 1.0.1, draws the same picture byte for byte. It shows the transmit buffer's
macro row along the north edge, the receive buffer's along the south edge, each with its
descriptor macro at the middle of the band's edge, and the empty keep-out of the USB4 lane
PLL's loop filter in the south-east corner.

## RTL freeze

The RTL is frozen at commit f2e8df1. Its first synthesis gives 5,897 um2 of cells and 734 um2
more for the scan flops, which at 53% utilization of the core less the keep-out gives the
outline of 233.064 x 156.480 um (36,470 um2) that the floorplan is built from. A later RTL
change needs a reason from a report, a review or a failing test.

One change followed, on a failing test: the capacity run measured minimum-size TLPs after
other traffic at 423 beats per 1,000 core cycles against the required 500, and the buffer's
bank mapping was changed so that consecutive slots start two banks apart (design review row
15). The outline stays fixed.

## Releases

| release | commit | run | what it added |
|---|---|---|---|
| 1.0.1 (current) | eb0ca0e | signoff-5 (`runs/signoff-5.rst`) | Liberty models with the block's derates and pessimism removal, checked against derated flat timing; capacity figures that are the lowest of every history, with the worst settle offset driven in the capacity run |
| 1.0 (previous) | 106f9eb | signoff-4 (`runs/signoff-4.rst`) | the first signed-off layout and its hand-off views |

Release 1.0.1 is commit eb0ca0e. A fresh clone of that commit, with the locked folder beside
it and an empty build folder, ran `make signoff NUM_CORES=12 SIGNOFF_ARGS=--release`: the flow
from synthesis to GDS, `make handoff`, the sign-off command with `--release`, which ended
`SIGNOFF PASS` with nothing open and the lock check run, and every own check, which passed.
The layout is the same as release 1.0's, byte for byte in its DEF, netlist and SPEF, since no
input of the flow changed. Each release builds from its own commit with `make signoff`.

Release 1.1 is in work and not declared. It is a functional ECO on release 1.0.1's routed
database. After a core reset the tunnel grants no credit, starts no tunneled packet and takes
no L1 request until the core holds the configuration that the ring holds (the specification's
*Configuration after a core reset*, design review rows 16 to 22). The same patch mends
defects at the ports (rows 23 to 34): `pcie_pm_l1_ack` and `pcie_pm_exit` never rise while
`pcie_pm_l1_req` is low and do not bring back an ended L1 residency when the request falls
for a cycle, a request that falls while its enter-L1 packet waits ends with an exit-L1 packet
even if it is high again at the commit, `TX_PACKETS` counts every packet that the transmit buffer accepts, a USB4 or
PCIe reset does not cut the drop and framing-error counts already owed, a write of `CONTROL`
or `HOP_ID` moves only that register's copy into the core, a PCIe, USB4 or ring reset
reaches core_clk logic that it does not reset only at a core_clk edge, a core reset cuts
the ring's status copy only at a ring_clk edge, and a ring reset clears the ring node at one
ring_clk edge, so no flit leaves partly cleared. The RTL and bench change is the patch
`eco/hold_config.patch`, which `make eco-tree` applies to a copy, since `rtl/` stays frozen
at release 1.0.1. The ECO stage (run eco-7, commit 46a2f7c) copies 731 cone cells, adds 747
cells (ten new flops and six flops that replace the reset synchronizers' output flops in
place), removes 396, moves no start cell and changes the wiring of 1,791 nets, with every
other net held. `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` on commit 46a2f7c ended
`SIGNOFF PASS` on release 1.0.1's layout (28 checks passed) and every own check passed on
this one; its sign-off failed only the check of the committed hand-off views, which were
then renewed, and the sign-off run of this layout again with `--record` ended `SIGNOFF PASS`
(31 checks passed, rtl among them; run eco-7, recorded in the commit after 46a2f7c). No release run from a
fresh clone has been made of this layout, so 1.1 is not declared. The hand-off views under
`handoff/` are those of this layout, and release 1.0.1's stay in its commit. The earlier ECO
layouts build from their own commits: run eco-6's, without the mends of rows 33 and 34, from
commit f0a185d, run eco-5's, with the four mends of rows 23 to 26, from commit 5968cc7, and
run eco-4's, with the configuration hold alone, and its release run signoff-7 from commit
ab44060. Their patches and named-net lists stay under `eco/earlier/`, outside the build and
CI, and run only at those commits.

![ECO layout of run eco-7 with the new cells marked](runs/eco-7.png)

The picture is drawn by `make eco-picture` from the GDS of run eco-7, with its 747 new cells
marked.

## Targets and results

The figures come from run signoff-5, the release run of release 1.0.1: the layout built from
an empty build folder in a fresh clone of commit eb0ca0e, judged there by the sign-off command
in the modes full, reduced and shift at SS, TT and FF, and by the project's own checks.

| target | specification | measured | check |
|---|---|---|---|
| sign-off | SIGNOFF PASS in full, reduced and shift at SS, TT and FF | SIGNOFF PASS with the release bars, 30 checks passed, the lock check among them | `signoff` |
| core clock | 0.941 ns | setup +32.2 ps at SS, +219.6 at TT, +321.6 at FF (full and reduced); +1,808 ps in shift | slack |
| hold | no negative slack | +17.9 ps at SS, +10.8 at TT, +4.7 at FF, every mode | slack |
| skew within each domain | 80 ps | core_clk 39.0 ps, pcie_clk 28.6 ps, usb_clk 33.2 ps, ring_clk 5.8 ps (SS) | clock report |
| insertion delay | 350 ps core_clk, 420 ps pcie_clk and usb_clk | 246.2 ps, 324.3 ps, 343.1 ps (SS, reduced; full is lower) | clock report |
| clock slew | 60 ps at TT | 41.3 ps | clocks |
| clock mux switching | no pulse under half the faster input period | 1,608 switches a corner at SS and FF; shortest pulses equal the steady clock's own (0.9955 ns at the pcie_clk mux, 1.5947 ns at the usb_clk mux), which is 4.5 and 5.3 ps under the literal bound (known weaknesses) | clock mux simulation |
| static IR drop | 3% per rail | VDD 2.45%, VSS 1.78%, both at the receive descriptor macro | ir |
| DRC and LVS | clean | no violation of the rules the check judges, on 77 of 384 windows; every pin and port on its net, traced through metal and vias since the kit has no LVS deck | drc, lvs |
| SLVT share of cells | at most 28% | 6.1% | vt share |
| outline and utilization | 233.064 x 156.480 um, 53% | 233.064 x 156.480 um; 53.1% at the floorplan, 55.8% placed | floorplan check |
| size | about 50,000 placed instances | 49,466 placed cells and 18 macros | placement |
| signal layers | M1 to M7, nothing in the keep-out on M1 to M7 | none above M7, keep-out empty | floorplan check |
| scan | 16 chains, each in one domain | 16 chains, 10,063 scan flops, a pattern through each with none wrong | scan shift |
| hand-off models | never optimistic against the block's sign-off | against flat timing with the sign-off derates and pessimism removal, every mode at SS and FF: at most 0.006 ps optimistic and 1.78 ps pessimistic (`scan_en` setup, shift, FF), within the check's 0.05 and 2.0 ps | Liberty check |
| power on the workload | no limit | 123.3 mW at TT, 103.9 mW of it in the macros | power |
| transmit capacity | 500 beats per 1,000 core cycles in every history | 524, the lowest: minimum-size TLPs with DLLPs from a full buffer and after full-size TLPs; 550 from power-on; 898 for full-size TLPs; none of 1,562 swept offsets below 524 | bench capacity, offset sweep |
| receive capacity | 500 beats per 1,000 core cycles in every history | 550, the lowest (from full buffers and after full-size TLPs); 611 from power-on; 897 for full-size TLPs; none of 1,562 swept offsets below 550 | bench capacity, offset sweep |
| DLLPs alone | no floor: the specification leaves them out, since the single-port descriptor macro holds them to half of it | 250 in each direction, against the derived 250 | bench capacity |
| credit loop | grant within 6 core + 4 usb_clk cycles of the freed slot | latest grant 3.15 ns after the packet's last beat leaves, against 18.4 ns | bench credits |
| coverage | 90% of lines and branches | 100% and 100% | coverage |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 30 of 30, 19 of 20 | mutants |

The layout of release 1.1, the ECO on that database, was judged in run eco-7 by
`make signoff` on commit 46a2f7c and the sign-off command again with the renewed hand-off
views: it ended `SIGNOFF PASS` with 31 checks passed, and every own check passed.

| target | specification | measured on the ECO layout (eco-7) | check |
|---|---|---|---|
| frozen start | no start cell moved; ports, pins, outline, clock tree kept | 0 cells moved, 747 added, 396 removed, 0 resized | frozen, goals |
| nets rerouted | at most 1,794, what the patch touches and the router named | 1,791 | goals |
| equivalence | ECO netlist equals the resynthesized netlist, which equals the RTL | equal; rtl passes on the ECO netlist itself | equiv, rtl |
| core clock | 0.941 ns | setup +30.8 ps at SS, +218.7 at TT, +321.1 at FF; +1,802.3 ps in shift | slack |
| hold | no negative slack | +18.0 ps at SS, +10.9 at TT, +4.8 at FF | slack |
| first grant after a core reset | 50 to 78.5 ns (full), 50 to 91.3 ns (reduced) | 64.9 to 73.8 ns, 69.8 to 77.7 ns | bench |
| size | about 50,000 placed instances | 49,817 placed cells and 18 macros | placement |
| static IR drop, power | 3% per rail | 2.45%, 123.4 mW at TT | ir, power |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 29 of 30 and 19 of 20 | coverage, mutants |
| faults | every deliberate fault caught | 22 of 22, the reset synchronizers with their clear put back among them | faults |

## What is closed and what is open

Closed for release 1.0.1: the specification and its review table, two Murphi models of the
credit and link-state protocol, the reference model, the RTL of every unit (frozen, with one
change on a failing test), the testbench with nine runs, coverage and mutants, the
constraints of the three modes, the flow from RTL to GDS with its post-route ECO stage, and
the hand-off views, whose Liberty models carry the block's on-chip variation. The layout
built from an empty build folder in a fresh clone of the release commit passes the whole
sign-off run in every mode and corner with the release bars (`SIGNOFF PASS`, run signoff-5)
and every own check. This commit still builds that layout, which passed the sign-off command
with the release bars again in run signoff-7 and passed it again in runs eco-5 to eco-7,
while the committed hand-off views are now those of release 1.1's layout.

Open: the sign-off run judged DRC on 77 of the die's 384 windows, as the command samples them,
and the macros have typical timing views only. The capacity floor rests on 1,562 swept
histories and the capacity run, not on a proof over every state of the arbiters. The ECO
stage routes the whole design again when a round changes cells (run eco-1).

Release 1.1: the behaviour after a core reset and the mends at the ports are specified and
reviewed (design review rows 16 to 34), the patched RTL passes the patched bench (20 of 20 items
of the bench check) with coverage at 100% and mutants at 29 of 30 and 19 of 20, the bench fails on
release 1.0.1's RTL and on each of the deliberate faults, and the functional ECO stage builds
a layout from release 1.0.1's database with no start cell moved (run eco-7). `make signoff`
on commit 46a2f7c gave `SIGNOFF PASS` on release 1.0.1's layout and passed every own check,
and the sign-off command, run again once the hand-off views were renewed, gave `SIGNOFF PASS`
on the ECO layout. Release 1.1 has not been declared: no release run from a fresh clone has been
made of this layout.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the sources, bench, coverage and mutants, and on the sources
and bench of the ECO's patched copy, the flow through placement, the early sign-off run on
the placed database, the floorplan, crossing bounds and power grid checks and the clock mux
check, and ends with a line `ci: N passed, N failed`. In a
fresh clone of commit 6b21578, whose code and scripts are those of this commit, `.ci/run`
with an empty `HOME` took 14.2 minutes and ended with `ci: 8 passed, 0 failed`.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make report` | setup slack at global placement and after placement repair in full and reduced mode |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make eco`, `make final` | the clock tree, routing, the post-route ECO stage, and fill with the GDS |
| `make handoff` | the hand-off views of the ECO layout in `build/handoff`: GDS, LEF, Liberty by mode and corner, netlist, SPEF, stand-alone SDC, the clock report and the clock mux simulation |
| `make eco-tree` | the patched copy of `rtl/` and `tb/` in `build/eco/tree` that release 1.1's sign-off reads |
| `make eco-final` | the functional ECO of release 1.1 on release 1.0.1's routed database, in `build/eco/flow` |
| `make signoff` | the flow to GDS, the ECO, the hand-off views of the ECO layout, the sign-off runs of both layouts and of the resynthesized netlist, and the project's own checks on the ECO layout; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make layout-picture` | the routed layout as a PNG |
| `make model` | the two Murphi models (outside CI) |
| `make xcheck` | the four-state reset check in Icarus on the synthesized netlist |

A stage runs again only when the content of its inputs changes. `build/` may be a link to a
folder elsewhere.

The project's own checks, which the sign-off command does not make, are listed below. Each has
a bad input under `tests/cases/` on which it was seen to fail, and a miss of any of them stands
in `signoff/pending` under a key without a colon.

| check | what it holds |
|---|---|
| `tests/xcheck.sh` | no control output unknown after reset, four-state Icarus run of the synthesized netlist |
| `tests/scan_shift.sh` | a pattern shifted through every chain of the final netlist in mode shift |
| `tests/clock_report.tcl` | skew and insertion delay of every domain in full and reduced at SS, TT and FF, all sinks and macro clock pins, through the muxes; writes the hand-off clock report |
| `tests/vt_share.py` | SLVT share of the cells, at most 28% |
| `flow/check_floorplan.py` | the fixed outline, utilization as the plan counts it, keep-out empty on M1 to M7, macro rows, pins, taps, signals on M1 to M7, scan chains |
| `tests/crossing_bounds.tcl` | every register-to-register path between asynchronous clocks, each start and end point, bounded at the smaller period with hold cut, in every mode |
| `tests/grid_check.py` | straps and vias over every macro, no supply shape in the keep-out, feed points on the 40 um pad grid |
| `tests/clock_mux.sh` | glitch-free switching of the clock mux in RTL, built of kit cells |
| `tests/clock_mux_netlist.sh` | both muxes in the routed netlist with SDF delays at SS and FF, over 800 switches each way: no pulse at the mux output or at a tree leaf shorter than half the faster input period, less the steady clock's own duty distortion; writes the hand-off report |
| `flow/check_abstract.py` | the LEF abstract: a pin for every port, supply pins on M8 and M9 only, obstructions on M1 to M7 outside the keep-out, the fixed outline |
| `tests/liberty_check.tcl` | the Liberty models in a wrapper with the specification's budgets, driver and load against flat timing of the routed block with every derate and pessimism removal of sign-off: every port's worst setup and hold slack at most 0.05 ps optimistic and 2.0 ps pessimistic, every mode at SS and FF |
| `tests/capacity_offsets.sh` | mix A from 1,562 settle offsets in both directions on the sign-off bench, every history at 500 beats per 1,000 cycles or more and none below the capacity run's figure |
| `tests/path_report.py` | the run record's worst paths by class, hold buffers by what they drive, and the worst IR spot, from a sign-off run's reports |

## Known weaknesses

- The capacity floor of 500 beats per 1,000 cycles rests on measurement, not on a proof.
  The worst case found is minimum-size TLPs with DLLPs (mix A) with the transmit buffer
  full and the writer 4 slots behind the reader, where the two meet in a bank once a group:
  524 beats per 1,000 cycles, 4.8% over the floor. Mix A after full-size TLPs settles there
  too. The offset sweep ran 1,562 histories (every hold of 0 to 70 packets, 22 release
  cycles, both slot parities) and none fell below 524 in transmit or 550 in receive, but
  it does not reach every state of the arbiters' priority toggles. A full-buffer state with
  two meetings a group, which would give exactly 500, was never seen and is not ruled out.
- DLLPs alone are left out of the capacity floor. They run at 250 beats per 1,000 cycles in
  both directions, half the floor, because each DLLP takes one slot and one write and one
  read of the single-port descriptor macro for two DWs of payload. The specification
  treats a run of DLLPs alone as a burst, which `pcie_in_ready` holds back, and not as a
  sustained load.
- In release 1.1's patch, the output flop of each core_clk and ring_clk reset synchronizer
  takes the asynchronous clear of the first stage at a
  clock edge and can go metastable when the clear falls in its sampling window; it drives the
  whole reset net, so its time to settle is that net's setup slack, which was not measured
  against a settling constant that the kit does not give (design review row 27).
- The PCIe and USB4 side resets still clear their synchronizers at once and reach the
  flops' synchronous resets at any point of a cycle, so a USB4 reset that falls in the
  sampling window of a usb_clk edge can send one grant on `usb_credit_out` with its count
  partly cleared, and a PCIe reset can do the same to a beat on `pcie_out` (row 33). The far
  end's path reset and the controller's data-link reset, which the integration notes require
  with these resets, discard what leaves, and the FIFO ends rely on those flops falling at
  once, so this is left as it is. It is not tested, since zero-delay simulation applies the
  fall at one edge. A core reset while core_clk is stopped, and resets shorter than the
  interface's low times, are outside the rules and not handled (rows 29 and 30).
- One mutant survives over all modules on the patched RTL: `rst_n` of `u_pcie_port.u_pm_sync`
  stuck at 1 in the logic of `u_pcie_tx_fifo.u_write_to_read.stage`. No test tells it apart;
  the sign-off command's proof of its equivalence did not finish. One survives in control:
  `u_credit_link.spend_valid` stuck at 0 in the logic of `u_encapsulator.link_state_settled`
  (run eco-7).
- In release 1.0.1 (and in `rtl/`), after a core reset alone the configuration returns within
  20 ring_clk cycles, and a tunneled packet that arrives before that is checked against the
  default HopID, so its far end must wait 200 ns. Release 1.0.1 also keeps the defects at
  the ports that release 1.1's patch mends (design review rows 23 to 26, 28 and 31 to 34).
  The patch is not released yet.
- The ECO also copies the cone of `pm_ack_level`, whose RTL did not change but whose
  next-state logic the second synthesis builds differently from the recoded `link_state`
  flops. We expect the two versions to differ only in states that the design never reaches,
  but this was not proved.
- The ECO route holds every other net as special wiring in a scratch block, so the router
  cannot see that a held wire blocks a new pin's access. Such nets are found by earlier routes
  and listed in `flow/eco_functional_named.txt` (45 nets: 8 from the first route of run
  eco-5's patch, 21 from the first build of run eco-6's and 16 from the first two builds of
  this patch, with one cell to mirror and two to move), so the list belongs to this patch and
  placement and must be found again for another. A new cell that is moved is placed again by
  the legalizer outside a blockage over its row, with no check beyond the route that its new
  place is better.
- The bench drives a ring reset inside the wait after a core reset only at the two points
  that the interface document defines, not in the band between them where either outcome is
  allowed.
- One control mutant survives, a stuck term of the encapsulator's link-state condition. The
  specification's verification section shows why no port can tell it apart.
- OpenROAD's `report_clock_latency` counts the mux path twice for pcie_clk and usb_clk, so the
  flow's own clock report overstates their insertion. The project's clock report does not.
- The core_clk tree has double spacing on its root nets but no double-width rule: the kit's
  width tables make twice the minimum width illegal on M5 to M7.
- The crossing bounds check lists every path of each pair of asynchronous clocks, but it
  compares the bounded paths with the unconstrained ones per pair of start and end register.
  A `-through` exception that removed one of two paths between the same two registers would
  not be seen. Paths from ports are left out of it, as interface paths.
- In shift the scan enable's arrival against each domain clock also times the other domains'
  registers, under the 10 ns crossing bounds of that mode.
- The macros have typical timing views only, so every path through them is an estimate at SS
  and FF, and their power in the IR analysis is what their Liberty and the specification's
  figures give.
- The ECO stage cannot route incrementally: OpenROAD's incremental detailed route broke on the
  routed database (run eco-1), so a round that changes cells routes the whole design again.
  Its rounds load both corners in one session and read shift setup about 40 ps more
  pessimistic than sign-off does.
- The Liberty models carry the block's derates and its clock reconvergence pessimism
  removal, so the parent must put no derate on the block's arcs. Their setup and hold figures
  at the inputs are single values for the specification's `BUFx4_ASAP7_75t_R` driver and
  include up to about 25 ps of our own input wiring behind it, so a slower driver is not
  covered. The reset inputs, `scan_out` setup in the functional modes and the clock tree arcs
  keep OpenROAD's nominal figures, since no flat path times them. The 2.0 ps bound on
  pessimism in the model check is measured (1.78 ps on `scan_en` setup in shift at FF, where
  four budgets share one arc), not derived.
- A rate select that turns back within about 30 ns of its last change can find both enables
  of its mux high and pass pulses of 0.1 ns. The integration notes hold each select for 100 ns,
  and the netlist simulation switches them no faster. Icarus takes the SDF's unconditional
  arcs and late values only and models no metastability.
- The clock mux report bounds each pulse by half the faster input period less the
  distortion that the steady clock itself shows at the same point, not by the literal half
  period, and the steady full-rate clock's shorter phase is already under the literal bound.
  On pcie_clk it is 0.9955 ns at the mux output and 0.9836 ns at the leaf at SS, 4.5 and
  16.4 ps short of 1.0 ns (0.9960 and 0.9910 ns at FF). By the report's stage table, the
  mux's `AND2x2` gate falls 5.3 ps later than it rises and the port's `BUFx12f` 1.3 ps, the
  `AO211x2` output gate gives 1.9 ps back, and the six `BUFx16f` buffers from the mux to the
  leaf add 0.6 to 3.4 ps each, 11.8 ps together. On usb_clk the `AO211x2` rises 8.6 ps later
  than it falls, so the high phase at the mux output is 1.5947 ns, 5.3 ps short of 1.6 ns,
  and the tree's buffers then add 14.3 ps the other way, so at the leaf the low phase is the
  shorter one at 1.5910 ns, 9.0 ps short. The timer's sums differ from the simulation's by
  0.2 ps. Switching adds no shorter pulse: in 1,608 switches a corner the shortest pulse at
  each point equals the steady clock's own.
- DRC is judged on the windows that the sign-off command samples, not on the whole die.
- The outline script's warning for an outline that no longer fits shares the message ID FLW 904
  with the keep-out message of the floorplan script.

## Tools

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (its `read_slang` front end), in `$FLOW_HOME`,
  with the ASAP7 platform.
- Verilator for the testbench, Icarus Verilog for the four-state and scan shift checks, rumur
  for the models, KLayout for the layout picture.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | the SDC of each mode, arranged by clocks, interfaces and crossings |
| `flow/` | the flow configuration and its Tcl hooks |
| `eco/` | release 1.1's patch of the RTL and bench, and the design file of the patched copy |
| `signoff/` | the sign-off configurations of release 1.0.1's layout, release 1.1's ECO layout and its resynthesized netlist, the locked limits and the pending list |
| `tests/` | the CI script, the four-state check and test inputs in `tests/cases/` |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | records of the runs that decided something |
