# -----------------------------------------------------------------------------
# clock_skew_bad.sdc    Functional constraints with one slow clock leaf
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../../constraints/func.sdc

# =============================================================================
# Slow leaf
# =============================================================================

# The leaf buffer of one register is given 200 ps, as a much weaker cell in
# its place would. A clock latency set on the register pin itself is ignored
# once the clock is propagated, so the cell delay is assigned.
foreach late_register [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set leaf_output [get_pins -of_objects [get_nets -of_objects $late_register] -filter "direction == output"]
    set leaf_cell   [get_cells -of_objects $leaf_output]
    if {[string match BUF* [get_property $leaf_cell ref_name]]} break
}
set_assigned_delay -cell -from [get_pins -of_objects $leaf_cell -filter "direction == input"] -to $leaf_output 200
