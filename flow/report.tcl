# -----------------------------------------------------------------------------
# report.tcl    Timing, area and Vt figures of a stage
# -----------------------------------------------------------------------------

proc worst_path {args} {
    set text [sta::with_output_to_variable result {
        report_checks -path_delay max -fields {slew cap fanout} -digits 1 {*}$args
    }]
    set slacks [regexp -all -inline {\n\s*-?[0-9.]+\s+slack} $result]
    set slacks [concat $slacks [regexp -all -inline {\s-?[0-9.]+ \((?:MET|VIOLATED)\)} $result]]
    set values [lmap item $slacks { scan [string trim $item] %f }]
    set slack [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
    return [list $slack $result]
}

proc report_stage {folder} {
    file mkdir $folder
    set paths   [open $folder/paths.rpt w]
    set summary [open $folder/summary.txt w]

    # Slack by clock
    sta::with_output_to_variable text {report_checks -path_delay max -format end -group_path_count 1}
    set group ""
    foreach line [split $text \n] {
        regexp {group (\S+)} $line -> group
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack] && ![info exists wns($group)]} {
            set wns($group) $slack
        }
    }
    foreach clock {core_clk pcie_clk} {
        puts $summary [format "%-18s %s" "wns_$clock" [expr {[info exists wns($clock)] ? $wns($clock) : "none"}]]
    }
    puts $summary [format "%-18s %.1f" tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "%-18s %.1f" hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Worst path of each class
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    }
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    set classes [list \
        macro_read    [list -from [get_cells $macros]] \
        release_pick  [list -to [get_cells -quiet $::release_grant_pattern]] \
        fifo_crossing [list -from [get_clocks pcie_clk] -to [get_clocks core_clk]] \
        core_to_pcie  [list -from [get_clocks core_clk] -to [get_clocks pcie_clk]] \
        input_ports   [list -from [all_inputs]] \
        output_ports  [list -to [all_outputs]] \
        gate_enables  [list -to [get_pins -quiet -of_objects $gates -filter "name == ENA"]]]
    foreach {name selection} $classes {
        if {[catch {worst_path {*}$selection} found]} {
            set found [list "none" $found]
        }
        lassign $found slack text
        puts $summary [format "%-18s %s" "class_$name" $slack]
        puts $paths "=== $name"
        puts $paths $text
    }

    # Cells by Vt, without taps and macros
    array set count {total 0 flops 0 L 0 R 0 SL 0}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name]} continue
        incr count(total)
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} { incr count($vt) }
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} { incr count(flops) }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts $summary [format "%-18s %d" cells $count(total)]
    puts $summary [format "%-18s %d" flops $count(flops)]
    puts $summary [format "%-18s %.1f" cell_area_um2 $area]
    puts $summary [format "%-18s %d %d %d" cells_lvt_rvt_slvt $count(L) $count(R) $count(SL)]
    puts $summary [format "%-18s %.3f" slvt_share [expr {double($count(SL)) / max(1, $count(total))}]]
    close $summary
    close $paths
    puts [read [set channel [open $folder/summary.txt]]][close $channel]
}
