# -----------------------------------------------------------------------------
# kit_eco_common.tcl    Shared steps of the kit-update ECO
# -----------------------------------------------------------------------------

source [file dirname [info script]]/back_end.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The routed database still carries the LEF masters of the banned cells.
# Their Liberty is gone from the kit copy, so repair cannot choose them.
set kit_banned {*xp33_ASAP7_75t_* MAJ*_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
set_opt_config -keep_sizing_vt 1

# Tool hooks
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

set block [ord::get_db_block]
set db    [ord::get_db]
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# =============================================================================
# Changes against the start of the session
# =============================================================================

proc record_layout {} {
    set record {}
    foreach inst [$::block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $record
}

# Cells that are new, of another master or moved since the record
proc changed_cells {record} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $record $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $record $name] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    return $changed
}

# =============================================================================
# Legalisation of the changed cells alone
# =============================================================================

# Every placed cell but the given ones is locked, so the legaliser moves
# only those into the whitespace around them.
proc legalise_only {movable} {
    set free {}
    foreach inst $movable { dict set free [$inst getName] 1 }
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# =============================================================================
# Incremental routing
# =============================================================================

proc signal_nets_of {instances} {
    set nets {}
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc router_violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

# Markers that the router leaves are mended by the tool's hook where one
# is given. Without it they stay, and the count is reported.
proc route_changes {folder} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -end_incremental -congestion_report_file $folder/congestion.rpt
    detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set violations [router_violations $folder/drc.rpt]
    puts "kit_eco: $violations router violations after detailed routing"
    if {$violations > 0 && [llength [info procs mend_route]]} {
        set violations [mend_route $folder/drc_mended.rpt]
        puts "kit_eco: $violations router violations after mending"
    }
    return $violations
}

# =============================================================================
# Fill, supplies and the database
# =============================================================================

proc finish_layout {prefix} {
    global fillers tap_cell
    filler_placement $fillers
    global_connect
    check_placement -verbose
    write_db      $prefix.odb
    write_def     $prefix.def
    write_verilog -remove_cells [concat [list $tap_cell] $fillers] $prefix.v
    write_sdc     $prefix.sdc
}

# =============================================================================
# Timing on the updated extraction rules
# =============================================================================

proc report_updated {folder {rules ""}} {
    if {$rules eq ""} { set rules $::env(FLOW_KIT_RULES) }
    extract_parasitics -ext_model_file $rules -for_timing
    report_back_end $folder

    # Read paths from the macros, which drive the 256-bit buses
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
    }
    set summary [open $folder/summary.txt a]
    foreach {side scene} {max slow min fast} {
        sta::with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -from $macros -group_path_count 1 -format end
        }
        set slack none
        regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack
        puts $summary [format "%-26s %s" macro_read_${side}_$scene $slack]
    }
    close $summary
}
