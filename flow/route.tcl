# -----------------------------------------------------------------------------
# route.tcl    Global route, timing repair and detailed route
# -----------------------------------------------------------------------------

source [file dirname [info script]]/back_end.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_opt_config -keep_sizing_vt 1

# =============================================================================
# Global route
# =============================================================================

# M8 and M9 carry the power grid, so signals end at M7.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity held back for the detailed router. The horizontal layers M4 and
# M6 carry the 256-bit buses and overflow at the protection table's pin
# edge under the stock 25%, so they keep 20%. M2 keeps 30% for pin access.
# The vertical layers are used at under a quarter and keep the stock value.
# Layer   share
set layer_adjustment {
    M2     0.30
    M3     0.25
    M4     0.20
    M5     0.25
    M6     0.20
    M7     0.25
}
foreach {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

file mkdir $build_dir/reports/route
global_route -congestion_report_file $build_dir/reports/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_back_end $build_dir/reports/global_route

# =============================================================================
# Repair on global routes
# =============================================================================

set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/route/congestion_repair.rpt
estimate_parasitics -global_routing

write_db  $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
report_back_end $build_dir/reports/global_route_repair

# Detailed routing starts only from a layout that nearly meets timing.
set route_slack_floor -10
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $route_slack_floor} {
    error "route: setup slack $worst ps on global routes, below $route_slack_floor ps"
}

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc $build_dir/reports/route/drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set antenna_count [check_antennas -report_file $build_dir/reports/route/antenna.rpt]
puts "route: $antenna_count antenna violations"

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# =============================================================================
# Routed timing
# =============================================================================

# Extraction drops the router's patches, so it comes after the database.
set violations 0
if {[file exists $build_dir/reports/route/drc.rpt]} {
    set channel [open $build_dir/reports/route/drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "route: $violations router violations"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_back_end $build_dir/reports/route
