# -----------------------------------------------------------------------------
# eco.tcl    Electrical and hold repair on sign-off parasitics
# -----------------------------------------------------------------------------

source [file dirname [info script]]/back_end.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
file mkdir $build_dir/reports/eco

# =============================================================================
# Sign-off parasitics
# =============================================================================

read_spef -corner slow $::env(FLOW_SPEF_SLOW)
read_spef -corner fast $::env(FLOW_SPEF_FAST)
report_back_end $build_dir/reports/eco/before

set block [ord::get_db_block]
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}

# =============================================================================
# Limit checks
# =============================================================================

# The layout constraints leave scan_en free, so the limits of its tree are
# checked here as the sign-off timer checks them.
proc limit_violators {scene} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators -scenes $scene
    }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit value]} {
            lappend found $pin $limit $value
        }
    }
    return $found
}

proc driver_of {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach pin [get_pins -of_objects $net -filter "direction==output"] {
        return [get_property $pin instance]
    }
    return ""
}

# Next drive of the same function and Vt, in order of drive strength
proc next_size {master_name} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)f?(_ASAP7_75t_[A-Z]+)$} $master_name -> base drive suffix]} {
        return ""
    }
    set current [string map {p .} $drive]
    set best ""
    set best_drive 1e9
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {![regexp "^${base}x(\[0-9p\]+)f?${suffix}\$" $name -> size]} continue
            set size [string map {p .} $size]
            if {[llength [get_lib_cells -quiet $name]] == 0} continue
            set barred 0
            foreach pattern $::dont_use { if {[string match $pattern $name]} { set barred 1 } }
            if {$barred} continue
            if {$size > $current && $size < $best_drive} {
                set best $name
                set best_drive $size
            }
        }
    }
    return $best
}

proc worst_net_slew {instance} {
    set worst 0.0
    foreach output [get_pins -of_objects $instance -filter "direction==output"] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# =============================================================================
# Driver sizing
# =============================================================================

remove_fillers
global_route -start_incremental

# A net over its limit gets a stronger driver until every pin on it has 10%
# of the limit to spare, because the new routes are not yet extracted.
set slew_margin 0.9
set targets {}
foreach scene {slow fast} {
    foreach {pin limit value} [limit_violators $scene] {
        puts "eco: $scene $pin limit $limit value $value"
        set driver [driver_of $pin]
        if {$driver ne ""} { dict set targets [get_full_name $driver] $limit }
    }
}

dict for {name limit} $targets {
    set inst [$block findInst $name]
    set step 0
    while {[worst_net_slew [get_cells $name]] > $slew_margin * $limit && $step < 4} {
        set master_name [[$inst getMaster] getName]
        set larger [next_size $master_name]
        if {$larger eq ""} break
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells $name] $larger
        $inst setDoNotTouch $kept
        puts [format "eco: %s %s -> %s, worst slew %.1f ps" $name $master_name $larger [worst_net_slew [get_cells $name]]]
        incr step
    }
}

# =============================================================================
# Hold
# =============================================================================

set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: hold slack %.1f ps on sign-off parasitics" $hold_worst]
if {$hold_worst < 0} {
    repair_timing -hold -hold_margin 10
}

# =============================================================================
# Legalisation of changed cells
# =============================================================================

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name] || [dict get $original $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells changed or added"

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
    puts "eco: rerouted [$net getName]"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental -congestion_report_file $build_dir/reports/eco/congestion.rpt
detailed_route -output_drc $build_dir/reports/eco/drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set violations 0
if {[file exists $build_dir/reports/eco/drc.rpt]} {
    set channel [open $build_dir/reports/eco/drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "eco: $violations router violations"

# =============================================================================
# Fill, supplies and the final database
# =============================================================================

set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc

# =============================================================================
# Timing after the change
# =============================================================================

# The layout's own extraction stands in for the sign-off one here.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_back_end $build_dir/reports/eco/after
foreach scene {slow fast} {
    set count [expr {[llength [limit_violators $scene]] / 3}]
    puts "eco: $count pins over a slew or load limit at $scene"
}
