# -----------------------------------------------------------------------------
# finish.tcl    Fill, final checks and the final database
# -----------------------------------------------------------------------------

source [file dirname [info script]]/back_end.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
file mkdir $build_dir/reports/final

# =============================================================================
# Fill and supplies
# =============================================================================

# Plain fillers in every Vt, one site and up, so that every row is filled.
# Decap cells are left out, because placed after routing they can break
# spacing to the wires.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# =============================================================================
# Checks
# =============================================================================

check_placement -verbose
drt::check_drc -output_file $build_dir/reports/final/drc.rpt
set antenna_count [check_antennas -report_file $build_dir/reports/final/antenna.rpt]
puts "finish: $antenna_count antenna violations"

# =============================================================================
# Final database and netlist
# =============================================================================

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc

# =============================================================================
# Final timing
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_back_end $build_dir/reports/final
report_design_area
source [file dirname [info script]]/report.tcl
report_stage $build_dir/reports/final/classes
