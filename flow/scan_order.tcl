# -----------------------------------------------------------------------------
# scan_order.tcl    Scan chains stitched again by clock leaf net
# -----------------------------------------------------------------------------

# Chain neighbours on one leaf net of the built tree share the whole clock
# path, so pessimism removal gives back its derates and the link meets hold
# without buffers. Neighbours on different leaves lose it below the branch
# point and need hold buffers. The flops of each clock are therefore taken
# leaf by leaf, the leaves in serpentine order of their centres, and the
# flops of a leaf along a short path from the one nearest the last flop.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Items {x y payload} in rows of the given height, every other row reversed
proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $item 2]]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Flops of one leaf from the one nearest the given point, each to its
# nearest unvisited neighbour, then improved by reversing stretches of the
# path while that shortens it
proc leaf_path {flops from} {
    set points [lmap flop $flops { centre $flop }]
    set left {}
    for {set index 0} {$index < [llength $flops]} {incr index} { lappend left $index }
    set path {}
    set here $from
    while {[llength $left] > 0} {
        set best [lindex $left 0]
        foreach index $left {
            if {[distance $here [lindex $points $index]] < [distance $here [lindex $points $best]]} { set best $index }
        }
        lappend path $best
        set here [lindex $points $best]
        set left [lsearch -all -inline -not -exact $left $best]
    }

    set count [llength $path]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count - 1} {incr first} {
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                set before [lindex $points [lindex $path [expr {$first - 1}]]]
                set head [lindex $points [lindex $path $first]]
                set tail [lindex $points [lindex $path $last]]
                set old [distance $before $head]
                set new [distance $before $tail]
                if {$last < $count - 1} {
                    set after [lindex $points [lindex $path [expr {$last + 1}]]]
                    incr old [distance $tail $after]
                    incr new [distance $head $after]
                }
                if {$new < $old} {
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return [lmap index $path { lindex $flops $index }]
}

# The net that a chain starts from, behind the scan_in port's buffer
proc chain_start {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set cell [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$cell getMaster] getName]]} { return [[$cell findITerm Y] getNet] }
    }
    return $net
}

# The input that a chain ends on, the scan_out port's buffer
proc chain_end {chain} {
    set bterm [$::block findBTerm "scan_out\[$chain\]"]
    foreach iterm [[$bterm getNet] getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[$cell getMaster] getName]]} { return [$cell findITerm A] }
    }
    return $bterm
}

# =============================================================================
# Flops by clock and leaf net
# =============================================================================

set group_band [expr {round($scan_group_band * $dbu)}]
array unset leaves
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} { error "scan: [$inst getName] is clocked by '[get_name $clocks]'" }
    set clock [get_name $clocks]
    if {![info exists scan_chains($clock)]} { error "scan: [$inst getName] is on '$clock', which has no chains" }
    dict lappend leaves($clock) [[$inst findITerm CLK] getNet] $inst
}

# =============================================================================
# Chains
# =============================================================================

set chain 0
set old_nets [dict create]
foreach clock {core_clk pcie_clk} {
    set centres {}
    dict for {net flops} $leaves($clock) {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            lassign [centre $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $flops]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
    }

    # Leaves in serpentine order, each entered at the flop nearest the one
    # before it
    set ordered {}
    set last {0 0}
    foreach net [serpentine $centres $group_band] {
        set flops [leaf_path [dict get $leaves($clock) $net] $last]
        lappend ordered {*}$flops
        set last [centre [lindex $flops end]]
    }

    set total [llength $ordered]
    set count $scan_chains($clock)
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        set net [chain_start $chain]
        set leaf_changes 0
        set previous ""
        foreach flop $members {
            set input [$flop findITerm SI]
            set old [$input getNet]
            if {$old ne "NULL" && $old ne $net} {
                $input disconnect
                dict set old_nets $old 1
            }
            if {[$input getNet] eq "NULL"} { $input connect $net }
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} { incr leaf_changes }
            set previous $leaf
            set net [[$flop findITerm QN] getNet]
        }
        set end [chain_end $chain]
        set old [$end getNet]
        if {$old ne $net} {
            $end disconnect
            dict set old_nets $old 1
            $end connect $net
        }
        puts "scan: chain $chain on $clock, $length flops, [llength [lsort -unique [lmap flop $members { [$flop findITerm CLK] getNet }]]] leaf nets, $leaf_changes leaf changes"
        incr chain
    }
}

# =============================================================================
# Nets left without loads
# =============================================================================

# A buffer that drove only scan inputs before is taken out with its net.
# Nets are visited in the order they were met, never by handle, which
# follows memory addresses and would change the order of later objects.
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
    set next [dict create]
    foreach net $pending {
        if {[llength [$net getBTerms]] > 0} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] > 0} continue
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                dict set next [[$cell findITerm A] getNet] 1
                odb::dbInst_destroy $cell
                incr removed
            }
        }
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    set pending [dict keys $next]
}
puts "scan: $chain chains stitched by leaf net, $removed unloaded buffers removed"
