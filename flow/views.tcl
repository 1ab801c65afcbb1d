# -----------------------------------------------------------------------------
# views.tcl    Hand-off views of one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# Each corner is written in a session of its own. With both corners loaded
# the fast timing model takes the slow clock-to-output, which hides hold
# misses at the top.
set corner    $::env(FLOW_CORNER)
set views_dir $::env(FLOW_VIEWS)
file mkdir $views_dir

# =============================================================================
# Libraries and design
# =============================================================================

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

foreach lib $slow_libs {
    read_liberty [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
}

read_db $::env(FLOW_INPUT_DB)

# The SDC has no set_driving_cell. A driving cell on the clock port would be
# counted into every arc of the model, and it names the slow library.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# =============================================================================
# Parasitics and timing model
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $views_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# =============================================================================
# Abstract and constraints
# =============================================================================

# These do not depend on the corner and come from the slow session. The
# netlist is the final stage's own.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_sdc $views_dir/$design.sdc
}
