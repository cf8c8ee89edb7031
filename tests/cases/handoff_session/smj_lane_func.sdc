create_clock -name core_clk -period 1111 [get_ports clk]
set_propagated_clock [get_clocks core_clk]

# port budgets from a file that the hand-off does not hold
source port_budgets.tcl
