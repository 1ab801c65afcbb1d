# -----------------------------------------------------------------------------
# scan_hold.tcl    Hold of the chain links at the fast corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl

set out_dir $::env(SCAN_HOLD_OUT)
file mkdir $out_dir

proc stop {text} {
    puts "scan_hold: cannot be judged, $text"
    exit 1
}

# =============================================================================
# Fast corner, routed design and sign-off parasitics
# =============================================================================

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
foreach lib $slow_libs { read_liberty [string map {_SS_ _FF_} $lib] }
read_def $::env(SCAN_HOLD_DEF)

set ::clock_tree_built 1
read_sdc $::env(SCAN_HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_HOLD_SPEF)

set block [ord::get_db_block]

# =============================================================================
# Clock path of a register
# =============================================================================

# Nets from the register's clock pin up to the port, through buffers,
# inverters and clock gates
proc clock_nets {inst} {
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend nets $net
        if {[llength [$net getBTerms]] > 0} break
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return $nets
}

# Earliest or latest arrival at a pin in ps. Clock pins take the rising
# edge, since the falling one arrives half a period later.
proc arrival {pin side {edge ""}} {
    set vertex [lindex [$pin vertices] 0]
    if {$edge eq ""} {
        set path [sta::vertex_worst_arrival_path $vertex $side]
    } else {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    }
    if {$path eq "NULL"} { stop "no arrival at [get_full_name $pin]" }
    return [expr {[$path arrival] * 1e12}]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins [$iterm getName /]] }
    }
    foreach bterm [$net getBTerms] { return [get_ports [$bterm getName]] }
    return ""
}

# =============================================================================
# Chain links
# =============================================================================

# A link runs from the QN of one scan flop to the SI of the next, through
# the buffers between them. Every buffer whose name starts with hold is a
# hold buffer of the layout stages.
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set buffers 0
    set holds 0
    set launch ""
    set path_nets {}
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} break
        lappend path_nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { stop "scan input of [$inst getName] has no driver" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} {
            set launch $cell
            break
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { stop "scan input of [$inst getName] behind $master" }
        incr buffers
        if {[string match hold* [$cell getName]]} { incr holds }
        set net [[$cell findITerm A] getNet]
    }
    if {$launch eq ""} continue
    lappend links [list $launch $inst $buffers $holds]
    foreach net $path_nets { set link_nets($net) 1 }
}
if {[llength $links] == 0} { stop "no chain links found" }

# The nets on the links, each once, for their routed length
set channel [open $out_dir/link_nets.txt w]
foreach net [lsort [lmap net [array names link_nets] { $net getName }]] { puts $channel $net }
close $channel

# =============================================================================
# Slack, arrivals and common path of each link
# =============================================================================

set derate_early 0.95
set derate_late  1.05
set channel [open $out_dir/links.csv w]
puts $channel "launch,capture,capture_leaf,clock,same_leaf,buffers,hold_buffers,slack_ps,direct_slack_ps,launch_minus_capture_ps,common_ps,crpr_ps,capture_latency_ps"
foreach link $links {
    lassign $link launch capture buffers holds
    set launch_name  [$launch getName]
    set capture_name [$capture getName]
    set launch_clk   [get_pins $launch_name/CLK]
    set capture_clk  [get_pins $capture_name/CLK]
    set qn [get_pins $launch_name/QN]
    set si [get_pins $capture_name/SI]

    set slack [get_property $si slack_min]
    if {$slack eq "" || abs($slack) > 1e6} { stop "no hold check on $capture_name/SI" }
    set direct [expr {$slack - ([arrival $si min] - [arrival $qn min])}]

    # Nominal arrivals, without the derates
    set launch_arrival  [expr {[arrival $launch_clk max rise] / $derate_late}]
    set capture_arrival [expr {[arrival $capture_clk max rise] / $derate_late}]

    set launch_nets  [clock_nets $launch]
    set capture_nets [clock_nets $capture]
    set common ""
    foreach net $capture_nets {
        if {$net in $launch_nets} { set common $net; break }
    }
    if {$common eq ""} { stop "$launch_name and $capture_name share no clock net" }
    set common_pin [driver_pin $common]
    set common_late  [arrival $common_pin max rise]
    set common_early [arrival $common_pin min rise]
    set same [expr {[lindex $launch_nets 0] eq [lindex $capture_nets 0]}]
    set clock [get_name [lindex [get_property $capture_clk clocks] 0]]

    puts $channel [format "%s,%s,%s,%s,%d,%d,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f" $launch_name $capture_name \
        [[lindex $capture_nets 0] getName] $clock \
        $same $buffers $holds $slack $direct [expr {$launch_arrival - $capture_arrival}] \
        [expr {$common_late / $derate_late}] [expr {$common_late - $common_early}] $capture_arrival]
}
close $channel

# =============================================================================
# Sample paths
# =============================================================================

# The first link of each kind with no buffer, reported in full, shows the
# pessimism removal line of the timer.
set shown {}
foreach link $links {
    lassign $link launch capture buffers holds
    set same [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}]
    if {$buffers != 0 || $same in $shown} continue
    lappend shown $same
    set kind [expr {$same ? "same_leaf" : "other_leaf"}]
    set file $out_dir/path_$kind.txt
    sta::redirect_file_begin $file
    report_checks -path_delay min -to [get_pins [$capture getName]/SI] -format full_clock_expanded -digits 1
    sta::redirect_file_end
    set channel [open $file]
    set report [read $channel]
    close $channel
    if {![regexp {clock reconvergence pessimism} $report]} { stop "no pessimism removal line in $file" }
    if {[llength $shown] == 2} break
}
puts "scan_hold: [llength $links] links on [array size link_nets] nets written to $out_dir"
