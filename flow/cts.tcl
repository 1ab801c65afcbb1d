# -----------------------------------------------------------------------------
# cts.tcl    Clock trees, timing repair and legalisation
# -----------------------------------------------------------------------------

source [file dirname [info script]]/back_end.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_opt_config -keep_sizing_vt 1

# =============================================================================
# Port buffers
# =============================================================================

# Every switching port gets a buffer of its own between it and the logic,
# which the placed database has on few ports. The clock ports get their
# root buffers from the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# =============================================================================
# Clock trees
# =============================================================================

# The SRAM clock pins stay on their gates' nets, and the skew limit holds
# them to the registers' latency. Taken off before the tree and hung on a
# leaf buffer after it, the beat buffer was clocked about 100 ps after the
# registers, because the registers of its gate lie up to 100 um away.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew     40

clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -max_skew $tree_skew -apply_ndr root_only

# =============================================================================
# Timing against the built tree
# =============================================================================

# Port delays count from the mean register arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_back_end $build_dir/reports/cts_tree

# =============================================================================
# Scan chains by leaf net
# =============================================================================

source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement

# The tree builder sizes up the coarse gates near the root, far from the
# registers that drive their enables, so those nets are repaired again.
repair_design

# Setup at the slow corner, then hold at the fast corner. Every macro input
# needs 50 ps of hold, and the margin covers the gap between placement
# estimates and extracted wires.
set hold_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

report_back_end $build_dir/reports/cts
source [file dirname [info script]]/report.tcl
report_stage $build_dir/reports/cts/classes
