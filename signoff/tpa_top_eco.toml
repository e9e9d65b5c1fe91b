# Release 1.1: release 1.0.1's routed database with the functional ECO of eco/hold_config.patch
include = ["signoff/tpa_top.limits.toml", "signoff/tpa_top.power.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/asap7/tpa_top/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/tpa_top/base/6_final.odb"
gds = "build/eco/flow/results/asap7/tpa_top/base/6_final.gds"

# Release 1.1 is a functional ECO on the routed database of release 1.0.1. The gates that
# drove only the replaced register inputs are removed, the new flops are new sinks of the
# core_clk and ring_clk trees, and four flops are replaced in place. Fillers are not
# compared, so none is listed.
[frozen]
start = "build/flow_be/results/asap7/tpa_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers.cfg_loaded$_SDFFE_PN0P_", "u_registers.hop_id_toggle$_SDFFE_PN0P_",
  "u_registers.hop_id_toggle_seen$_SDFF_PN0_", "u_registers.u_hop_id_toggle_sync.q$_SDFF_PN0_",
  "u_registers.u_hop_id_toggle_sync.stage$_SDFF_PN0_",
  "u_core_pcie_rst_sync.rst_out_n$_DFF_PN0_", "u_core_ring_rst_sync.rst_out_n$_DFF_PN0_",
  "u_core_rst_sync.rst_out_n$_DFF_PN0_", "u_core_usb_rst_sync.rst_out_n$_DFF_PN0_",
  "u_core_pcie_rst_sync.rst_out_n$_DFF_P_", "u_core_ring_rst_sync.rst_out_n$_DFF_P_",
  "u_core_rst_sync.rst_out_n$_DFF_P_", "u_core_usb_rst_sync.rst_out_n$_DFF_P_", "_43218_",
  "_43222_", "_43223_", "_43225_", "_43226_", "_43227_", "_43229_", "_43230_", "_43231_",
  "_43235_", "_43236_", "_43238_", "_43239_", "_43240_", "_43243_", "_43244_", "_43246_",
  "_43247_", "_43249_", "_43251_", "_43252_", "_43253_", "_43255_", "_43256_", "_43257_",
  "_43259_", "_43260_", "_43264_", "_43268_", "_43269_", "_43272_", "_43273_", "_43276_",
  "_43277_", "_43280_", "_43281_", "_43284_", "_43285_", "_43288_", "_43289_", "_43292_",
  "_43293_", "_43296_", "_43298_", "_43301_", "_43302_", "_43304_", "_43305_", "_43306_",
  "_71338_", "_71339_", "_71340_", "_71343_", "_71344_", "_71347_", "_71348_", "_71349_",
  "_71369_", "_71722_", "_72055_", "_72056_", "_72057_", "_72058_", "_72059_", "_72060_",
  "_72061_", "_72062_", "_72063_", "_72064_", "_72065_", "_72066_", "_72067_", "_72068_",
  "_72069_", "_72070_", "_72071_", "_72072_", "_72073_", "_72074_", "_72075_", "_72076_",
  "_72192_", "_72193_", "_72194_", "_72195_", "_72196_", "_72197_", "_72198_", "_72199_",
  "_72200_", "_72201_", "_72202_", "_72204_", "_72205_", "_72687_", "_72688_", "_72692_",
  "_72693_", "_72694_", "_72698_", "place5183", "place5184", "place5185", "place5186",
  "place5187", "place5874", "place5875",
]
reason = "the functional ECO of release 1.1 adds five flops on leaf nets of the core_clk and ring_clk trees (cfg_loaded, hop_id_toggle, hop_id_toggle_seen and the two flops of u_hop_id_toggle_sync), replaces in place the output flops of the four core_clk reset synchronizers, which lose their asynchronous clear, under the patched netlist's names, and removes the 107 gates and buffers that drove only the replaced inputs of the changed registers"

# Targets of the ECO, derived from the patch in the specification's *Functional ECO*: no start
# cell moves, the 335 cells of the copied cones, the five new flops and the four replacing
# flops are added, the 107 gates that drove only the replaced inputs and the four replaced
# flops are removed, and only the nets that the patch touches change their wiring: the 581
# nets of the patch that are new or whose pins changed, the 107 nets of the removed gates,
# and the 15 held nets that the route frees, 8 that the router named in earlier routes
# (flow/eco_functional_named.txt) and 7 whose wires meet a new cell's shapes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 344

[[goal]]
figure = "cells_removed"
max = 111

[[goal]]
figure = "nets_rerouted"
max = 703

[[mode]]
name = "full"
sdc = ["constraints/tpa_top_full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/tpa_top_reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpa_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# Scan flops are swapped in at the floorplan and stitched in placement order after the first
# global placement, so the synthesized netlist has neither
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after the first global placement"

# Clock-domain crossings

# In core_clk, and for the crossing reset in ring_clk, the raw reset may clear only the first
# flop of each synchronizer. The second flop has no clear and is the synchronizer of the
# assertion, so a reset that clears it fails these entries.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcie_rst_n", "usb_rst_n", "ring_rst_n"]
to = ["u_core_rst_sync.stage", "u_core_pcie_rst_sync.stage", "u_core_usb_rst_sync.stage", "u_core_ring_rst_sync.stage"]
reason = "in core_clk each reset clears the first flop of a two-stage reset synchronizer, which releases it, and the second flop, without a clear, is the synchronizer of the assertion, so the reset begins and ends at a core_clk edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcie_rst_n", "usb_rst_n", "ring_rst_n"]
to = ["u_ring_rst_sync.*", "u_ring_core_rst_sync.stage"]
reason = "in ring_clk the ring reset clears both flops of its synchronizer at once, since every ring_clk flop that it reaches is one that it resets, and it is released at the second edge; the crossing reset, the AND of the core and ring resets, clears only the first flop of its synchronizer, and the second flop, without a clear, is the synchronizer of the assertion, so the crossing reset begins and ends at a ring_clk edge and cuts the status copy whole"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcie_rst_n", "usb_rst_n", "ring_rst_n"]
to = ["u_pcie_side_rst_sync.*", "u_usb_side_rst_sync.*"]
reason = "in pcie_clk and usb_clk each reset asserts asynchronously and is released through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_rx_fifo.write_gray", "u_pcie_rx_fifo.write_full_gray", "u_pcie_rx_fifo.read_gray", "u_pcie_tx_fifo.write_gray", "u_pcie_tx_fifo.write_full_gray", "u_pcie_tx_fifo.read_gray", "u_usb_rx_fifo.write_gray", "u_usb_rx_fifo.write_full_gray", "u_usb_rx_fifo.read_gray", "u_usb_tx_fifo.write_gray", "u_usb_tx_fifo.write_full_gray", "u_usb_tx_fifo.read_gray"]
reason = "FIFO pointers in a cyclic Gray code, each bound to the smaller period of its two clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_pcie_rst_sync.rst_out_n", "u_core_usb_rst_sync.rst_out_n", "u_pcie_side_rst_sync.rst_out_n", "u_usb_side_rst_sync.rst_out_n"]
reason = "each FIFO end learns through a synchronizer that the other end has left reset, and holds its valid and ready low until then"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_link.rx_grant_gray", "u_usb_port.tx_credit_gray", "u_usb_port.tx_credit_count[6]"]
reason = "cumulative credit counts in Gray code that step once a cycle at most; synthesis merges the Gray counter's top bit with the equal top bit of the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_port.pm_req_level", "u_credit_link.pm_ack_level", "u_credit_link.pm_exit_level"]
reason = "L1 handshake levels, ignored by the receiver while either end is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_toggle", "u_registers.hop_id_toggle", "u_registers.status_request", "u_registers.status_ack"]
reason = "configuration update toggles, one for each register, and status snapshot request and acknowledge between ring_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_clock_mux.u_enable0", "u_pcie_clock_mux.u_enable1", "u_usb_clock_mux.u_enable0", "u_usb_clock_mux.u_enable1"]
gated_by = ["rate_sel_pcie", "rate_sel_usb"]
reason = "each clock mux input's enable reaches the other input through a two-stage synchronizer, behind the static rate select"

[[crossing]]
scheme = "qualified"
from = ["u_pcie_rx_fifo.g_entry[*].entry_data", "u_pcie_tx_fifo.g_entry[*].entry_data", "u_usb_rx_fifo.g_entry[*].entry_data", "u_usb_tx_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.tx_hop_id", "u_registers.rx_hop_id", "u_registers.l1_enable"]
reason = "configuration words held on the ring side and copied into the core when the synchronized update toggle of their register changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_snapshot"]
reason = "status snapshot held in the core while the synchronized request and acknowledge complete, and through a core reset, which clears it only as it ends, after the ring_clk crossing reset has cut the copy"


# Faults that the ECO's bench must catch in the patched copy

# release 1.0.1's RTL: the tunnel runs on the reset configuration after a core reset
[[fault]]
patch = "tests/cases/eco_frozen_rtl.patch"
fails = "bench"

# first grant past its upper bound
[[fault]]
patch = "tests/cases/eco_fault_grant_sync_deep.patch"
fails = "bench"

# first grant before its lower bound
[[fault]]
patch = "tests/cases/eco_fault_flag_first_request.patch"
fails = "bench"

# a tunneled packet sent before the configuration has loaded
[[fault]]
patch = "tests/cases/eco_fault_send_ungated.patch"
fails = "bench"

# an L1 request answered before the configuration has loaded
[[fault]]
patch = "tests/cases/eco_fault_l1_ungated.patch"
fails = "bench"

# a grant while ring_rst_n is still low
[[fault]]
patch = "tests/cases/eco_fault_grant_ungated_ring.patch"
fails = "bench"

# the grants after a core reset in the wrong pattern
[[fault]]
patch = "tests/cases/eco_fault_grant_burst_halved.patch"
fails = "bench"

# a far-end model that grants before our USB4 side is out of reset
[[fault]]
patch = "tests/cases/eco_fault_far_end_early.patch"
fails = "bench"

# pcie_pm_exit rising after the controller has lowered its request
[[fault]]
patch = "tests/cases/eco_fault_exit_ungated.patch"
fails = "bench"

# a packet that the buffer takes as a PCIe reset begins, sent but not counted
[[fault]]
patch = "tests/cases/eco_fault_count_in_reset.patch"
fails = "bench"

# a write of one configuration register moving the other's ring value into the core
[[fault]]
patch = "tests/cases/eco_fault_shared_toggle.patch"
fails = "bench"

# pcie_pm_exit of an ended L1 residency back in a request that fell for one cycle
[[fault]]
patch = "tests/cases/eco_fault_exit_unheld.patch"
fails = "bench"

# pcie_pm_l1_ack of an ended L1 residency back in a request that fell for one cycle
[[fault]]
patch = "tests/cases/eco_fault_ack_unheld.patch"
fails = "bench"

# drops already owed to RX_DROPS lost to a USB4 reset
[[fault]]
patch = "tests/cases/eco_fault_drops_in_link_reset.patch"
fails = "bench"

# framing errors already owed to FRAMING_ERRORS lost to a PCIe reset
[[fault]]
patch = "tests/cases/eco_fault_framing_in_link_reset.patch"
fails = "bench"

# a core reset that cuts the snapshot landing at the next ring_clk edge
[[fault]]
patch = "tests/cases/eco_fault_ring_copy_async.patch"
fails = "bench"

# the core's snapshot cleared as a core reset begins, while the ring can still copy it
[[fault]]
patch = "tests/cases/eco_fault_snapshot_cleared_early.patch"
fails = "bench"

# the core_clk synchronizers' output flops with the asynchronous clear of release 1.0.1, in
# the ECO layout's database
[[fault]]
name = "reset_clear_kept"
build = "openroad -no_splash -no_init -exit tests/cases/eco_fault_reset_clear_kept.tcl"
fails = "crossings:unlisted/full"

# the ring_clk crossing reset synchronizer's output flop with the asynchronous clear of
# release 1.0.1, in the ECO layout's database
[[fault]]
name = "ring_reset_clear_kept"
build = "openroad -no_splash -no_init -exit tests/cases/eco_fault_ring_reset_clear_kept.tcl"
fails = "crossings:unlisted/full"

# Hand-off views of the released layout, committed under handoff/ and written by flow/handoff.sh
# into build/handoff

[[rebuilt]]
committed = "handoff/lef/*.lef"
built = "build/handoff/lef/*.lef"

[[rebuilt]]
committed = "handoff/lib/*.lib"
built = "build/handoff/lib/*.lib"

[[rebuilt]]
committed = "handoff/sdc/*.sdc"
built = "build/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "handoff/reports/*.rpt"
built = "build/handoff/reports/*.rpt"
