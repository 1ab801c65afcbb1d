# -----------------------------------------------------------------------------
# back_end.tcl    Corners and stage figures after placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# =============================================================================
# Corners
# =============================================================================

# Setup is judged with the SS libraries and hold with the FF ones, on the one
# RC set of the kit. The macros have a typical view only, which serves both
# corners under the SDC's derate.
set fast_libs {}
foreach lib $slow_libs {
    set fast [string map {_SS_ _FF_} $lib]
    if {$fast ne $lib} { read_liberty $fast }
    lappend fast_libs $fast
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

# Wire values for the new scenes
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# =============================================================================
# Stage figures
# =============================================================================

proc worst_by_group {side scene} {
    sta::with_output_to_variable result {
        report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end
    }
    set group ""
    set found {}
    foreach line [split $result \n] {
        regexp {group (\S+)} $line -> group
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack] && ![dict exists $found $group]} {
            dict set found $group $slack
        }
    }
    return $found
}

proc negative_sum {side scene} {
    set total 0.0
    sta::with_output_to_variable result {
        report_checks -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0 -format end
    }
    foreach line [split $result \n] {
        if {[regexp {\s(-[0-9.]+) \(VIOLATED\)} $line -> slack]} { set total [expr {$total + $slack}] }
    }
    return $total
}

# Spread of the rising-edge latency over register and macro clock pins, as
# reported with the 5% derates, and the same without them
proc clock_figures {clock scene} {
    sta::with_output_to_variable latency {
        report_clock_latency -clocks $clock -scenes $scene -digits 1
    }
    set spread none
    set nominal none
    # The rise section comes first.
    if {[regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $latency -> early late]} {
        set spread  [format %.1f [expr {$late - $early}]]
        set nominal [format %.1f [expr {$late / 1.05 - $early / 0.95}]]
    }
    sta::with_output_to_variable skew {
        report_clock_skew -clocks $clock -scenes $scene -digits 1
    }
    return [list $spread $nominal "$latency\n$skew"]
}

# Pins of the scan enable tree, from the port through buffers and inverters
proc scan_enable_pins {} {
    set pins {}
    set pending [get_nets -of_objects [get_ports scan_en]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [get_pins -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_property $pin instance]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $pins
}

proc report_back_end {folder} {
    file mkdir $folder
    set summary [open $folder/summary.txt w]
    set paths   [open $folder/paths.rpt w]

    # Setup at the slow corner, hold at the fast one
    set setup [worst_by_group max slow]
    set hold  [worst_by_group min fast]
    foreach clock {core_clk pcie_clk} {
        foreach {label table} [list setup_wns $setup hold_wns $hold] {
            set value [expr {[dict exists $table $clock] ? [dict get $table $clock] : "none"}]
            puts $summary [format "%-26s %s" ${label}_$clock $value]
        }
    }
    puts $summary [format "%-26s %.1f" setup_tns_slow [negative_sum max slow]]
    puts $summary [format "%-26s %.1f" hold_tns_fast  [negative_sum min fast]]
    puts $summary [format "%-26s %.1f" setup_wns_fast [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "%-26s %.1f" hold_wns_all   [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Slew and load limits, and those of the scan enable tree alone
    set enable_pins [scan_enable_pins]
    set enable_names {}
    set enable_slew 0.0
    foreach pin $enable_pins {
        dict set enable_names [get_full_name $pin] 1
        set enable_slew [expr {max($enable_slew, [get_property $pin slew_max])}]
    }
    foreach scene {slow fast} {
        sta::with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
        }
        set enable_over 0
        foreach line [split $text \n] {
            if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin] && [dict exists $enable_names $pin]} { incr enable_over }
        }
        puts $summary [format "%-26s %d" limit_violations_$scene [regexp -all {VIOLATED} $text]]
        puts $summary [format "%-26s %d" scan_enable_over_$scene $enable_over]
        puts $paths "=== limits $scene"
        puts $paths $text
    }
    puts $summary [format "%-26s %.1f" scan_enable_slew_max $enable_slew]
    puts $summary [format "%-26s %d" scan_enable_pins [llength $enable_pins]]

    # Clock spread and skew
    foreach clock {core_clk pcie_clk} {
        foreach scene {slow fast} {
            lassign [clock_figures $clock $scene] spread nominal text
            puts $summary [format "%-26s %s" spread_${clock}_$scene $spread]
            puts $summary [format "%-26s %s" spread_nominal_${clock}_$scene $nominal]
            puts $paths "=== clock $clock $scene"
            puts $paths $text
        }
    }

    # Worst paths
    foreach {side scene} {max slow min fast} {
        foreach clock {core_clk pcie_clk} {
            puts $paths "=== $side $scene $clock"
            sta::with_output_to_variable text {
                report_checks -path_delay $side -scenes $scene -path_group $clock -fields {slew cap fanout} \
                    -digits 1 -group_path_count 3
            }
            puts $paths $text
        }
    }

    # Cells, without taps, fill and macros
    array set count {total 0 L 0 R 0 SL 0}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
        incr count(total)
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} { incr count($vt) }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts $summary [format "%-26s %d" cells $count(total)]
    puts $summary [format "%-26s %.1f" cell_area_um2 $area]
    puts $summary [format "%-26s %.3f" slvt_share [expr {double($count(SL)) / max(1, $count(total))}]]
    close $summary
    close $paths
    puts [read [set channel [open $folder/summary.txt]]][close $channel]
}
