# -----------------------------------------------------------------------------
# func.sdc    Functional mode constraints of rance_rwe
# -----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

# =============================================================================
# Clocks
# =============================================================================

set core_period 943.396
set pcie_period 1000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pcie_clk -period $pcie_period [get_ports pcie_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks pcie_clk]
set_clock_uncertainty -hold   8 [get_clocks {core_clk pcie_clk}]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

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

# =============================================================================
# pcie_clk interfaces
# =============================================================================

# Ingress stores, 450 ps each way
set ingress_in  [get_ports {ingress_valid ingress_data[*] ingress_be[*] ingress_hdr[*] ingress_last}]
set ingress_out [get_ports ingress_ready]
set_input_delay  {*}$pcie_outside -max 450 $ingress_in
set_input_delay  {*}$pcie_outside -min 0   $ingress_in
set_output_delay {*}$pcie_outside -max 450 $ingress_out
set_output_delay {*}$pcie_outside -min 0   $ingress_out

# Scan chains 14 and 15, 40% of the period
set pcie_scan_in  [get_ports {scan_in[14] scan_in[15]}]
set pcie_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay  {*}$pcie_outside -max [expr {0.4 * $pcie_period}] $pcie_scan_in
set_input_delay  {*}$pcie_outside -min 0                           $pcie_scan_in
set_output_delay {*}$pcie_outside -max [expr {0.4 * $pcie_period}] $pcie_scan_out
set_output_delay {*}$pcie_outside -min 0                           $pcie_scan_out

# =============================================================================
# core_clk interfaces
# =============================================================================

# Read descriptors, 470 ps each way
set read_desc_in  [get_ports {read_desc_valid read_desc_data[*]}]
set read_desc_out [get_ports read_desc_ready]
set_input_delay  {*}$core_outside -max 470 $read_desc_in
set_input_delay  {*}$core_outside -min 0   $read_desc_in
set_output_delay {*}$core_outside -max 470 $read_desc_out
set_output_delay {*}$core_outside -min 0   $read_desc_out

# Egress to transport, 380 ps each way
set egress_in  [get_ports egress_ready]
set egress_out [get_ports {egress_valid egress_first egress_last egress_desc[*] egress_data[*]}]
set_input_delay  {*}$core_outside -max 380 $egress_in
set_input_delay  {*}$core_outside -min 0   $egress_in
set_output_delay {*}$core_outside -max 380 $egress_out
set_output_delay {*}$core_outside -min 0   $egress_out

# Transport acks, 380 ps each way
set ack_in  [get_ports {ack_valid ack_data[*]}]
set ack_out [get_ports ack_ready]
set_input_delay  {*}$core_outside -max 380 $ack_in
set_input_delay  {*}$core_outside -min 0   $ack_in
set_output_delay {*}$core_outside -max 380 $ack_out
set_output_delay {*}$core_outside -min 0   $ack_out

# Completions, 420 ps each way
set completion_in  [get_ports completion_ready]
set completion_out [get_ports {completion_valid completion_data[*]}]
set_input_delay  {*}$core_outside -max 420 $completion_in
set_input_delay  {*}$core_outside -min 0   $completion_in
set_output_delay {*}$core_outside -max 420 $completion_out
set_output_delay {*}$core_outside -min 0   $completion_out

# Scan chains 0 to 13, 40% of the period
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                              scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0                           $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0                           $core_scan_out

# =============================================================================
# Clock domain crossings
# =============================================================================

# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchroniser or a Gray-coded FIFO pointer, so its data path is bounded to
# the shorter period to keep the pointer bits within one capture cycle of
# each other, and its hold check, which has no meaning between unrelated
# edges, is removed.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pcie_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_false_path -hold -from [get_clocks pcie_clk] -to [get_clocks core_clk]

# =============================================================================
# Resets
# =============================================================================

# core_rst_n clears the core reset synchroniser at once and is released on
# core_clk. Through the clear pins of its flops the synchroniser's output
# also gates six outputs at once: egress_valid, egress_first, egress_last,
# completion_valid, ack_ready and read_desc_ready. pcie_rst_n is only sampled
# by a two-flop synchroniser on pcie_clk and reaches no output. Neither pin
# reaches the other clock except through the FIFO reset handshake. Each pin
# is bounded to one core period, of which the timer takes the output delay
# off at those six outputs, and has no hold relation to either clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$pcie_outside 0 [get_ports pcie_rst_n]
set reset_ports [get_ports {core_rst_n pcie_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
