# -----------------------------------------------------------------------------
# views.tcl    Timing model and parasitics of one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set corner    $::env(FLOW_CORNER)
set views_dir $::env(FLOW_VIEWS)

# =============================================================================
# Libraries of this corner alone
# =============================================================================

# With a second corner loaded, the fast model takes the slow minimum period,
# and in other flows the slow clock-to-output, which hides hold misses at the
# top. The macro views are typical only and are read unchanged at every
# corner.
array set corner_tag {slow _SS_ typical _TT_ fast _FF_}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $corner_tag($corner)] $lib]
}

read_db $::env(FLOW_INPUT_DB)

# =============================================================================
# Constraints
# =============================================================================

# The SDC has no set_driving_cell. A driving cell on the clock port is counted
# into every arc of the model, and it names the slow library.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# =============================================================================
# Parasitics
# =============================================================================

# The sign-off run's SPEF when it belongs to this database, else extraction
# with the rules given.
if {$::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(FLOW_RULES) -for_timing
    write_spef $views_dir/${design}_$corner.spef
}

# =============================================================================
# Timing model
# =============================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: $corner model written"
