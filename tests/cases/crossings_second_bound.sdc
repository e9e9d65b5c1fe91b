# Bad input for tests/crossing_bounds.tcl: full mode as constrained, plus a second, looser bound
# from one transmit FIFO entry into a USB4 output register whose other seven entries keep
# 0.941 ns. The worst path into that register is still one of the tight ones, so only a check
# that lists every path sees it. The check must fail on core_clk to usb_clk.
#   tclsh tests/crossing_bounds.tcl build/flow_be/results/asap7/tpa_top/base/1_2_yosys.v tests/cases/crossings_second_bound.sdc

source constraints/tpa_top_full.sdc

# Entry 5 of bit 83 bounded at one usb_clk period. Stop if synthesis renamed the register, or
# the case would lose its fault and pass.
set loose_start [get_cells -quiet {u_usb_tx_fifo.g_entry[5].entry_data[83]$_DFF_P_}]
if {![llength $loose_start]} {
  error "no register u_usb_tx_fifo.g_entry\[5\].entry_data\[83\] in this netlist"
}
set_max_delay -ignore_clock_latency -from $loose_start -to [get_clocks usb_clk] $period(usb_clk)
