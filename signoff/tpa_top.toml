# Release 1.0.1: the layout that the frozen RTL and scripts build
include = ["signoff/tpa_top.limits.toml", "signoff/tpa_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow_be/results/asap7/tpa_top/base/1_2_yosys.v"
odb = "build/flow_be/results/asap7/tpa_top/base/6_final.odb"
gds = "build/flow_be/results/asap7/tpa_top/base/6_final.gds"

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcie_rst_n", "usb_rst_n", "ring_rst_n"]
reason = "each domain reset is released through a two-stage reset synchronizer in every domain that it reaches, while its assertion passes no synchronizer and reaches the logic at any point of a clock cycle"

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
from = ["u_registers.config_toggle", "u_registers.status_request", "u_registers.status_ack"]
reason = "configuration update toggle and status snapshot request and acknowledge between ring_clk and core_clk"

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
reason = "configuration words held on the ring side and copied into the core when the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_snapshot"]
reason = "status snapshot held in the core while the synchronized request and acknowledge complete"
