# -----------------------------------------------------------------------------
# place.tcl    Global placement, scan stitching, repair and legalisation
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left 0 -right 0

# Sizing keeps each cell's Vt, so the SLVT share stays where synthesis left
# it. Only the final setup repair may trade Vt, under the cap.
set_opt_config -keep_sizing_vt 1

# =============================================================================
# Global placement
# =============================================================================

global_placement -timing_driven -density $place_density
write_db  $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def

# =============================================================================
# Scan chains
# =============================================================================

if {$::env(FLOW_SCAN) eq "1"} {
    source [file dirname [info script]]/scan_stitch.tcl
    global_placement -incremental -timing_driven -density $place_density
}

# =============================================================================
# Repair and legalisation
# =============================================================================

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set_opt_config -keep_sizing_vt 0
repair_timing -setup -skip_pin_swap

# Buffers without loads
# Setup repair can leave a buffer or inverter whose loads have all moved to
# another driver. They are taken out with their nets, over again, since the
# buffer that drove one may then have no load either.
set block [ord::get_db_block]
set removed 0
while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend unloaded [list $inst $net]
        }
    }
    if {![llength $unloaded]} break
    foreach pair $unloaded {
        lassign $pair inst net
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "place: $removed buffers without loads removed"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v

# =============================================================================
# Placed timing
# =============================================================================

source [file dirname [info script]]/report.tcl
report_stage $build_dir/reports/place
