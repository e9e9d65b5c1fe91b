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
# core_clk, pcie_clk and ring_clk trees, and six flops are replaced in place. Fillers are
# not compared, so none is listed.
[frozen]
start = "build/flow_be/results/asap7/tpa_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_credit_link.enter_withdrawn$_SDFF_PN0_", "u_pcie_port.exit_hold[0]$_SDFFE_PN0P_",
  "u_pcie_port.exit_hold[1]$_SDFFE_PN0P_", "u_pcie_port.exit_hold[2]$_SDFFE_PN0P_",
  "u_registers.cfg_loaded$_SDFFE_PN0P_", "u_registers.core_in_reset$_DFF_P_",
  "u_registers.hop_id_toggle$_SDFFE_PN0P_", "u_registers.hop_id_toggle_seen$_SDFF_PN0_",
  "u_registers.u_hop_id_toggle_sync.q$_SDFF_PN0_",
  "u_registers.u_hop_id_toggle_sync.stage$_SDFF_PN0_",
  "u_core_pcie_rst_sync.rst_out_n$_DFF_PN0_", "u_core_ring_rst_sync.rst_out_n$_DFF_PN0_",
  "u_core_rst_sync.rst_out_n$_DFF_PN0_", "u_core_usb_rst_sync.rst_out_n$_DFF_PN0_",
  "u_ring_core_rst_sync.rst_out_n$_DFF_PN0_", "u_ring_rst_sync.rst_out_n$_DFF_PN0_",
  "u_core_pcie_rst_sync.rst_out_n$_DFF_P_", "u_core_ring_rst_sync.rst_out_n$_DFF_P_",
  "u_core_rst_sync.rst_out_n$_DFF_P_", "u_core_usb_rst_sync.rst_out_n$_DFF_P_",
  "u_ring_core_rst_sync.rst_out_n$_DFF_P_", "u_ring_rst_sync.rst_out_n$_DFF_P_", "_72698_",
  "_72688_", "_72691_", "_72694_", "_72697_", "_72205_", "_72076_", "_63659_", "_63655_",
  "_63649_", "_63646_", "_63643_", "_63638_", "_72337_", "_72352_", "_52240_", "_52234_",
  "_71720_", "_71721_", "_71722_", "_71369_", "_71370_", "_43264_", "_71340_", "_43257_",
  "_43253_", "_43249_", "_43244_", "_43240_", "_43236_", "_43231_", "_43227_", "_43223_",
  "_43306_", "_71344_", "_43302_", "_43298_", "_43293_", "_43289_", "_43285_", "_43281_",
  "_43277_", "_43273_", "_43269_", "_71349_", "_71291_", "_42924_", "_42921_", "_42917_",
  "_42914_", "_42911_", "_42908_", "_42903_", "_71313_", "_42900_", "_42897_", "_71294_",
  "_42894_", "_42890_", "_42887_", "_42883_", "_42880_", "_42877_", "_42874_", "_42870_",
  "_42867_", "_42864_", "_42950_", "_42861_", "_42857_", "_42854_", "_71310_", "_42850_",
  "_42847_", "_42844_", "_42841_", "_42837_", "_42834_", "_42947_", "_42831_", "_42828_",
  "_42824_", "_42821_", "_42817_", "_42814_", "_42811_", "_42808_", "_42804_", "_71307_",
  "_42944_", "_42801_", "_42798_", "_42795_", "_42791_", "_42788_", "_42784_", "_42781_",
  "_42778_", "_42775_", "_42771_", "_42941_", "_42768_", "_42765_", "_42762_", "_42758_",
  "_42755_", "_71304_", "_42751_", "_42748_", "_42745_", "_42742_", "_42937_", "_42738_",
  "_42735_", "_42732_", "_42729_", "_42725_", "_42722_", "_42718_", "_42715_", "_42712_",
  "_42709_", "_42934_", "_42705_", "_71301_", "_42702_", "_42699_", "_42696_", "_42692_",
  "_42689_", "_42685_", "_42682_", "_42679_", "_42931_", "_42676_", "_42672_", "_42669_",
  "_42666_", "_42663_", "_42658_", "_42655_", "_71297_", "_42928_", "_72687_", "_72692_",
  "_72693_", "_72193_", "_72200_", "_72204_", "_72074_", "_72075_", "_63658_", "_63654_",
  "_63648_", "_63645_", "_63642_", "_63637_", "_72336_", "_72351_", "_52239_", "_52229_",
  "_52232_", "_71719_", "_43259_", "place5183", "_71338_", "_71339_", "_43255_", "place5184",
  "_43251_", "_43252_", "_43246_", "place5185", "_43243_", "_43238_", "_43239_", "_43235_",
  "_43229_", "_43230_", "_43225_", "place5186", "_43218_", "place5875", "place5187", "_43304_",
  "_43305_", "_71343_", "_43301_", "_43296_", "place5874", "_43292_", "_43288_", "_43284_",
  "_43280_", "_43276_", "_43272_", "_43268_", "_71348_", "_71290_", "_42923_", "_42920_",
  "_42916_", "_42913_", "_42910_", "_42905_", "_42902_", "_71312_", "_42899_", "_42896_",
  "_71293_", "_42893_", "_42889_", "_42886_", "_42882_", "_42879_", "_42876_", "_42872_",
  "_42869_", "_42866_", "_42863_", "_42949_", "_42860_", "_42856_", "_42853_", "_71309_",
  "_42849_", "_42846_", "_42843_", "_42839_", "_42836_", "_42833_", "_42946_", "_42830_",
  "_42827_", "_42823_", "_42820_", "_42816_", "_42813_", "_42810_", "_42806_", "_42803_",
  "_71306_", "_42943_", "_42800_", "_42797_", "_42794_", "_42790_", "_42787_", "_42783_",
  "_42780_", "_42777_", "_42773_", "_42770_", "_42939_", "_42767_", "_42764_", "_42761_",
  "_42757_", "_42754_", "_71303_", "_42750_", "_42747_", "_42744_", "_42740_", "_42936_",
  "_42737_", "_42734_", "_42731_", "_42728_", "_42724_", "_42721_", "_42717_", "_42714_",
  "_42711_", "_42707_", "_42933_", "_42704_", "_71299_", "_42701_", "_42698_", "_42695_",
  "_42691_", "_42688_", "_42684_", "_42681_", "_42678_", "_42930_", "_42674_", "_42671_",
  "_42668_", "_42665_", "_42662_", "_42657_", "_42654_", "_71296_", "_42927_", "_72192_",
  "_72199_", "_72202_", "_72073_", "_63656_", "_63657_", "_63653_", "_63647_", "_63644_",
  "_63641_", "_63636_", "_72335_", "_72350_", "_52238_", "_52228_", "_52231_", "_71707_",
  "_71711_", "_71715_", "_71718_", "_43260_", "_43256_", "_43247_", "_43226_", "_43222_",
  "_71347_", "place6095", "place5878", "place5877", "place5879", "_42650_", "_72198_",
  "_72201_", "_72072_", "_63650_", "_63652_", "_63640_", "_63635_", "_72333_", "_72334_",
  "_71706_", "_71708_", "_71709_", "_71712_", "_71714_", "_71716_", "_71717_", "_72197_",
  "_72194_", "_72071_", "_63651_", "_63633_", "_63634_", "_63632_", "_52237_", "_52230_",
  "_52226_", "_71713_", "_52236_", "_71710_", "_72196_", "_72059_", "_72061_", "_72070_",
  "_63616_", "_63631_", "_52235_", "_72195_", "_72058_", "_72060_", "_72064_", "_72069_",
  "_63627_", "_63629_", "_63630_", "_72057_", "_72056_", "_72063_", "_72067_", "_72068_",
  "_63624_", "_63625_", "_63626_", "_63628_", "_72066_", "_72065_", "_72055_", "_63619_",
  "_63622_", "_63623_", "_72062_", "_63620_", "_63621_", "_63617_",
]
reason = "the functional ECO of release 1.1 adds ten flops on leaf nets of the core_clk, pcie_clk and ring_clk trees (cfg_loaded, core_in_reset, enter_withdrawn, hop_id_toggle, hop_id_toggle_seen, the three bits of exit_hold and the two flops of u_hop_id_toggle_sync), replaces in place the output flops of the four core_clk reset synchronizers and of the two ring_clk reset synchronizers, which lose their asynchronous clear, under the patched netlist's names, and removes the 390 gates and buffers that drove only the replaced inputs of the changed registers"

# Targets of the ECO, derived from the patch in the specification's *Functional ECO*: no start
# cell moves, the 731 cells of the copied cones, the ten new flops and the six replacing
# flops are added, the 390 gates that drove only the replaced inputs and the six replaced
# flops are removed, and only the nets that the patch touches change their wiring: the 1,354
# nets of the patch that are new or whose pins changed, the 390 nets of the removed gates,
# and the 50 held nets that the route frees, 45 that the router named in earlier routes
# (flow/eco_functional_named.txt) and 5 whose wires meet a new cell's shapes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 747

[[goal]]
figure = "cells_removed"
max = 396

[[goal]]
figure = "nets_rerouted"
max = 1794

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

# In core_clk and ring_clk the raw reset may clear only the first flop of each synchronizer.
# The second flop has no clear and is the synchronizer of the assertion, so a reset that
# clears it fails these entries.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcie_rst_n", "usb_rst_n", "ring_rst_n"]
to = ["u_core_rst_sync.stage", "u_core_pcie_rst_sync.stage", "u_core_usb_rst_sync.stage", "u_core_ring_rst_sync.stage"]
reason = "in core_clk each reset clears the first flop of a two-stage reset synchronizer, which releases it, and the second flop, without a clear, is the synchronizer of the assertion, so the reset begins and ends at a core_clk edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_ring_rst_sync.stage", "u_ring_core_rst_sync.stage"]
reason = "in ring_clk the ring reset and the crossing reset, the AND of the core and ring resets, each clear only the first flop of a two-stage reset synchronizer, which releases them at the second edge, and the second flop, without a clear, is the synchronizer of the assertion, so each reset begins and ends at a ring_clk edge, the ring node and the register defaults take the ring reset at one edge and the crossing reset cuts the status copy whole"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcie_rst_n", "usb_rst_n"]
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

# an L1 request that fell while its enter-L1 packet waited taken as the same request
[[fault]]
patch = "tests/cases/eco_fault_withdrawn_ignored.patch"
fails = "bench"

# the ring node cleared at the first ring_clk edge of a ring reset
[[fault]]
patch = "tests/cases/eco_fault_ring_node_async.patch"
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

# the ring reset synchronizer's output flop with the asynchronous clear of release 1.0.1, in
# the ECO layout's database
[[fault]]
name = "ring_node_clear_kept"
build = "openroad -no_splash -no_init -exit tests/cases/eco_fault_ring_node_clear_kept.tcl"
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
