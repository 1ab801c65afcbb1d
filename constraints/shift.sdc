# -----------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints of rance_rwe
# -----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

# =============================================================================
# Clocks
# =============================================================================

set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name pcie_clk -period $shift_period [get_ports pcie_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk pcie_clk}]
set_clock_uncertainty -hold   8 [get_clocks {core_clk pcie_clk}]

# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM and register file views are typical only, so their arcs carry 10%.
set sram_cells [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# =============================================================================
# Port drive and load
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pcie_outside [at_mean_arrival pcie_clk]
set port_delay   [expr {0.4 * $shift_period}]

# =============================================================================
# pcie_clk ports
# =============================================================================

set pcie_in  [get_ports {ingress_valid ingress_data[*] ingress_be[*] ingress_hdr[*] ingress_last
                         scan_in[14] scan_in[15]}]
set pcie_out [get_ports {ingress_ready scan_out[14] scan_out[15]}]
set_input_delay  {*}$pcie_outside -max $port_delay $pcie_in
set_input_delay  {*}$pcie_outside -min 0           $pcie_in
set_output_delay {*}$pcie_outside -max $port_delay $pcie_out
set_output_delay {*}$pcie_outside -min 0           $pcie_out

# =============================================================================
# core_clk ports
# =============================================================================

set core_in  [get_ports {read_desc_valid read_desc_data[*] egress_ready ack_valid ack_data[*] completion_ready
                         scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                         scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_out [get_ports {read_desc_ready egress_valid egress_first egress_last egress_desc[*] egress_data[*]
                         ack_ready completion_valid completion_data[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                         scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$core_outside -max $port_delay $core_in
set_input_delay  {*}$core_outside -min 0           $core_in
set_output_delay {*}$core_outside -max $port_delay $core_out
set_output_delay {*}$core_outside -min 0           $core_out

# =============================================================================
# Clock domain crossings
# =============================================================================

# Chains never cross domains, but the functional crossings stay in the
# netlist. They keep the functional bound of one core period and lose their
# hold check, because the two shift clocks have no fixed phase.
set crossing_bound 943.396
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pcie_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_false_path -hold -from [get_clocks pcie_clk] -to [get_clocks core_clk]

# =============================================================================
# Resets
# =============================================================================

# core_rst_n clears the core reset synchroniser at once, and through the
# clear pins of its flops the synchroniser's output gates six outputs at
# once: egress_valid, egress_first, egress_last, completion_valid, ack_ready
# and read_desc_ready. pcie_rst_n is only sampled by a two-flop synchroniser
# on pcie_clk and reaches no output. The tester drives both pins from the
# shift clocks' edge like every other input, so each is bounded to one shift
# period. At an output the timer takes the output delay off that bound,
# which leaves the shift period less the 40% output budget. The pins have no
# hold relation to either clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$pcie_outside 0 [get_ports pcie_rst_n]
set reset_ports [get_ports {core_rst_n pcie_rst_n}]
set_max_delay $shift_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
