# Bad input for tests/clock_report.tcl: reduced mode with the PCIe mux's unused input left live at
# its output gate, so that pcie_g4_clk and pcie_g3_clk both reach pcie_clk. The report must fail
# on pcie_clk at every corner, with two clocks at u_pcie_clock_mux.u_out/Y.
#   tclsh tests/clock_report.tcl -modes tests/cases/clock_mux_both_inputs.sdc -report build/own_checks/cases/clock_mux_both_inputs.rpt

source constraints/tpa_top_reduced.sdc

# The full-rate input's arc, which the mode cuts, restored
unset_disable_timing -from B -to Y [get_cells u_pcie_clock_mux.u_out]
