# -----------------------------------------------------------------------------
# route_hold.tcl    Hold margin repair on the routed, extracted block
# -----------------------------------------------------------------------------

source [file dirname [info script]]/back_end.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_opt_config -keep_sizing_vt 1
file mkdir $build_dir/reports/route_hold

# =============================================================================
# Routed parasitics
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_back_end $build_dir/reports/route_hold/before

set block [ord::get_db_block]
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}

# =============================================================================
# Hold
# =============================================================================

# The global-route repair leaves 10 ps of hold, of which about 5 ps at the
# input ports is lost once the routes are extracted. A top's flat timing
# takes another 4 to 6 ps from a block on this kit, so every end under 10 ps
# on the extracted routes gets a hold buffer ahead of its pin. Ends launched
# from an input port read up to 4 ps better here than at sign-off, from the
# extraction and from the launch at the reference pin, so they are held to
# 14 ps. The repair command is not used here, since it also pads ends that
# already meet the margin.
set hold_margin 10
set port_margin 14
set hold_cell   HB1xp67_ASAP7_75t_R
set setup_floor 40
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route_hold: hold slack %.1f ps on the extracted routes" $before]

proc short_ends {margin args} {
    sta::with_output_to_variable text {
        report_checks -path_delay min -scenes fast {*}$args -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin -format end
    }
    set ends {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
            dict set ends $pin $slack
        }
    }
    return $ends
}

set ends [dict merge [short_ends $hold_margin] [short_ends $port_margin -from [all_inputs]]]

global_route -start_incremental
set buffered 0
foreach {name slack} $ends {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
        puts [format "route_hold: %s hold %.1f ps left, setup %.1f ps" $name $slack $setup]
        continue
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold_margin -net_name hold_margin
    puts [format "route_hold: %s hold %.1f ps, setup %.1f ps, one %s" $name $slack $setup $hold_cell]
    incr buffered
}
puts "route_hold: $buffered hold buffers"

# =============================================================================
# Legalisation of the new cells
# =============================================================================

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name] || [dict get $original $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "route_hold: [llength $changed] cells changed or added"

# Only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# =============================================================================
# Incremental routing
# =============================================================================

set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "route_hold: [llength $touched] nets routed again"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental -congestion_report_file $build_dir/reports/route_hold/congestion.rpt
detailed_route -output_drc $build_dir/reports/route_hold/drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set violations 0
if {[file exists $build_dir/reports/route_hold/drc.rpt]} {
    set channel [open $build_dir/reports/route_hold/drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "route_hold: $violations router violations"

set antenna_count [check_antennas -report_file $build_dir/reports/route_hold/antenna.rpt]
puts "route_hold: $antenna_count antenna violations"

write_db  $build_dir/5_2_hold.odb
write_def $build_dir/5_2_hold.def

# =============================================================================
# Timing after the repair
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_back_end $build_dir/reports/route_hold/after
set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route_hold: hold slack %.1f ps before, %.1f ps after" $before $after]
