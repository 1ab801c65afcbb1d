#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# views_timing_compare.tcl    Port slack of the views against the flat block
# -----------------------------------------------------------------------------

# Usage: tclsh flow/views_timing_compare.tcl LIMIT_PS FOLDER CASE...
#
# Each CASE is MODE_CORNER, and FOLDER holds flat_CASE.txt and view_CASE.txt
# as flow/views_timing.tcl writes them.

lassign $argv limit folder
set cases [lrange $argv 2 end]
if {![string is double -strict $limit] || ![llength $cases]} {
    puts stderr "usage: views_timing_compare.tcl LIMIT_PS FOLDER CASE..."
    exit 2
}

# Port classes in report order. Reset ports and their paths to outputs
# (RESET>OUTPUT) keep no hold check, so only their setup is compared.
set classes {
    ingress       {ingress_*}
    read_desc     {read_desc_*}
    ack           {ack_*}
    egress        {egress_*}
    completion    {completion_*}
    scan          {scan_in* scan_out*}
    reset         {core_rst_n pcie_rst_n}
    reset_output  {core_rst_n>* pcie_rst_n>*}
}
array set checks {ingress {setup hold} read_desc {setup hold} ack {setup hold} egress {setup hold}
                  completion {setup hold} scan {setup hold} reset {setup} reset_output {setup}}

# Both modes hold scan_en by case analysis, so the block's own sign-off gives
# it no timing and the view no arc. It must be static through shift and
# settle before any capture, which the top ensures without a budget from here.
set ignored {scan_en}

proc class_of {port} {
    foreach {class patterns} $::classes {
        foreach pattern $patterns { if {[string match $pattern $port]} { return $class } }
    }
    return ""
}

proc read_slack {file} {
    if {![file exists $file]} {
        puts "views_timing: FAIL $file is missing"
        exit 1
    }
    set table {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 4} {
            puts "views_timing: FAIL unparsed line in $file: $line"
            exit 1
        }
        lassign $line port direction setup hold
        foreach value [list $setup $hold] {
            if {$value ne "none" && ![string is double -strict $value]} {
                puts "views_timing: FAIL unparsed slack in $file: $line"
                exit 1
            }
        }
        dict set table $port [list $setup $hold]
    }
    close $channel
    if {![dict size $table]} {
        puts "views_timing: FAIL $file holds no port"
        exit 1
    }
    return $table
}

# =============================================================================
# Comparison by case
# =============================================================================

set faults 0
puts [format "%-12s %-13s %-5s %6s %10s %10s %9s %9s  %s" case class check ports view_worst flat_worst least_pes most_pes port]
foreach case $cases {
    set flat [read_slack $folder/flat_$case.txt]
    set view [read_slack $folder/view_$case.txt]
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $view]]} {
        puts "views_timing: FAIL $case: the two tops have different ports"
        incr faults
        continue
    }
    foreach {class patterns} $classes {
        foreach check $checks($class) {
            set index [expr {$check eq "setup" ? 0 : 1}]
            set count 0
            set view_worst ""
            set flat_worst ""
            set worst_gap ""
            set worst_port ""
            set widest_gap ""
            dict for {port pair} $flat {
                if {[class_of $port] ne $class || $port in $ignored} continue
                set flat_slack [lindex $pair $index]
                set view_slack [lindex [dict get $view $port] $index]
                if {$flat_slack eq "none" && $view_slack eq "none"} continue
                if {$view_slack eq "none"} {
                    puts "views_timing: FAIL $case $check $port: flat $flat_slack ps, but the view has no path"
                    incr faults
                    continue
                }
                if {$flat_slack eq "none"} {
                    puts "views_timing: note $case $check $port: view $view_slack ps, but the flat top has no path"
                    continue
                }
                incr count
                set gap [expr {$view_slack - $flat_slack}]
                if {$gap > $limit} {
                    puts [format "views_timing: FAIL %s %s %s: view %.2f ps, flat %.2f ps, optimistic by %.2f ps" \
                        $case $check $port $view_slack $flat_slack $gap]
                    incr faults
                }
                if {$worst_gap eq "" || $gap > $worst_gap} { set worst_gap $gap; set worst_port $port }
                if {$widest_gap eq "" || $gap < $widest_gap} { set widest_gap $gap }
                if {$view_worst eq "" || $view_slack < $view_worst} { set view_worst $view_slack }
                if {$flat_worst eq "" || $flat_slack < $flat_worst} { set flat_worst $flat_slack }
            }
            if {!$count} {
                puts "views_timing: FAIL $case $class $check: no port of the class is timed in both tops"
                incr faults
                continue
            }
            puts [format "%-12s %-13s %-5s %6d %10.2f %10.2f %9.2f %9.2f  %s" \
                $case $class $check $count $view_worst $flat_worst [expr {-$worst_gap}] [expr {-$widest_gap}] $worst_port]
        }
    }
    foreach port [dict keys $flat] {
        if {[class_of $port] eq "" && $port ni $ignored} {
            puts "views_timing: FAIL $case: port $port is in no class"
            incr faults
        }
    }
}

if {$faults} {
    puts "views_timing: FAIL $faults faults, limit $limit ps"
    exit 1
}
puts "views_timing: pass, no port optimistic by more than $limit ps"
