# ----------------------------------------------------------------------------
# gating_bad.sdc    Clock of the gating_bad netlist
# ----------------------------------------------------------------------------

create_clock -name clk -period 943.396 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {tick valid data*}]
set_output_delay 100 -clock clk [all_outputs]
set_load 10 [all_outputs]
