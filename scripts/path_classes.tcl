# -----------------------------------------------------------------------------
# path_classes.tcl    Worst routed setup path of each path class
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl

set out_dir $::env(PATHS_OUT)
file mkdir $out_dir

# =============================================================================
# Libraries, design and sign-off parasitics
# =============================================================================

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(PATHS_DEF)

# Port delays count from the mean clock arrival, which needs the parasitics
# first. The SPEF is read again after the SDC, because a load set later is
# timed wrongly until it is.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# =============================================================================
# Start and end points
# =============================================================================

set registers [all_registers -edge_triggered]
set register_inputs [all_registers -edge_triggered -data_pins]

set macros {}
foreach macro $macro_names {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] { lappend macros $cell }
}

proc registers_named {pattern} {
    set found {}
    foreach cell $::registers {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

# Coarse gates are the unit gates of clock_reset, near the root. Every other
# gate is a fine gate at the leaves.
set coarse_enables {}
set fine_enables {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -of_objects $cell -filter "name == ENA"]
    if {[string match {*u_clock_reset.g_gate*} [get_full_name $cell]]} {
        lappend coarse_enables $enable
    } else {
        lappend fine_enables $enable
    }
}

set eligible [registers_named {*u_release_pick.eligible*}]
set grant    [registers_named {*u_release_pick.grant*}]

# The close slot's QP and kind feed the idle close drop, which gates C1's
# choice of a close.
set close_slot [concat [registers_named {*u_converter.close_qp*}] [registers_named {*u_converter.close_urgent*}]]
foreach {group members} [list eligible $eligible grant $grant close_slot $close_slot] {
    if {[llength $members] == 0} {
        puts "path_classes: no $group registers"
        exit 1
    }
}

# =============================================================================
# Classes
# =============================================================================

set classes [list \
    all                  {} \
    macro_to_register    [list -from $macros -to $register_inputs] \
    register_to_register [list -from $registers -to $register_inputs] \
    register_to_macro    [list -from $registers -to $macros] \
    coarse_gate_enable   [list -from $registers -to $coarse_enables] \
    fine_gate_enable     [list -from $registers -to $fine_enables] \
    release_pick         [list -from $eligible -to $grant] \
    close_slot           [list -from $close_slot] \
    ingress_in           [list -from [get_ports {ingress_valid ingress_data* ingress_be* ingress_hdr* ingress_last}]] \
    ingress_out          [list -to   [get_ports ingress_ready]] \
    read_desc_in         [list -from [get_ports {read_desc_valid read_desc_data*}]] \
    read_desc_out        [list -to   [get_ports read_desc_ready]] \
    egress_in            [list -from [get_ports egress_ready]] \
    egress_out           [list -to   [get_ports {egress_valid egress_first egress_last egress_desc* egress_data*}]] \
    ack_in               [list -from [get_ports {ack_valid ack_data*}]] \
    ack_out              [list -to   [get_ports ack_ready]] \
    completion_in        [list -from [get_ports completion_ready]] \
    completion_out       [list -to   [get_ports {completion_valid completion_data*}]] \
    scan_in              [list -from [get_ports scan_in*]] \
    scan_out             [list -to   [get_ports scan_out*]]]

set summary [open $out_dir/summary.txt w]
set paths   [open $out_dir/paths.rpt w]
set missing 0
foreach {name selection} $classes {
    set found [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$selection]
    if {[llength $found] == 0} {
        puts $summary [format "%-22s none" $name]
        incr missing
        continue
    }
    set path_end [lindex $found 0]
    foreach candidate $found {
        if {[get_property $candidate slack] < [get_property $path_end slack]} { set path_end $candidate }
    }
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    puts $summary [format "%-22s %8.1f  %s  ->  %s" $name $slack $start $end]
    sta::with_output_to_variable text {
        report_checks -path_delay max -fields {slew cap fanout} -digits 1 {*}$selection
    }
    puts $paths "=== $name"
    puts $paths $text
}
close $summary
close $paths
puts [read [set channel [open $out_dir/summary.txt]]][close $channel]
if {$missing} {
    puts "path_classes: $missing classes have no constrained path"
    exit 1
}
puts "path_classes: done, $::env(PATHS_DEF)"
