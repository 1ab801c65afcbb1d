# -----------------------------------------------------------------------------
# kit_eco_repair.tcl    Timing repair after the kit update
# -----------------------------------------------------------------------------

source [file dirname [info script]]/kit_eco_common.tcl

set report_dir $build_dir/reports/kit_eco/repair
file mkdir $report_dir

# =============================================================================
# Repair on the updated extraction
# =============================================================================

extract_parasitics -ext_model_file $::env(FLOW_KIT_RULES) -for_timing

remove_fillers
set record [record_layout]
global_route -start_incremental

# Drivers are sized before any buffer is added, so that the cells changed
# beyond the banned ones stay few. The setup margin covers the new routes,
# which are not yet extracted. Hold gets no margin, because at 5 ps the
# repair padded a thousand ends that met.
set setup_margin 15
repair_design
repair_timing -setup -sequence size -skip_gate_cloning -setup_margin $setup_margin
repair_timing -setup -skip_gate_cloning -setup_margin $setup_margin
repair_timing -hold -hold_margin 0

# =============================================================================
# Placement and routing of the changed cells
# =============================================================================

set changed [changed_cells $record]
legalise_only $changed
set changed [changed_cells $record]
set touched [signal_nets_of $changed]
set destroyed [destroy_wires $touched]
puts "kit_eco: [llength $changed] cells changed by repair, [llength $touched] nets touched, $destroyed wires removed"
set violations [route_changes $report_dir]

finish_layout $build_dir/6_final

# =============================================================================
# Report
# =============================================================================

set channel [open $report_dir/repair.txt w]
puts $channel [format "%-26s %d" cells_changed [llength $changed]]
puts $channel [format "%-26s %d" nets_rerouted [llength $touched]]
puts $channel [format "%-26s %d" router_violations $violations]
close $channel

report_updated $build_dir/reports/kit_eco/final
