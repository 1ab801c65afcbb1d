# -----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location, scan_en tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# A buffer at the centre of the cells whose pin it drives
proc drive_group {cells pin name} {
    set net [odb::dbNet_create $::block $name]
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        incr sum_x $x
        incr sum_y $y
        [$cell findITerm $pin] connect $net
    }
    set count  [llength $cells]
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_R] "${name}_buf"]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    return $buffer
}

# =============================================================================
# Flops by clock, in serpentine order
# =============================================================================

set band [expr {round(5.4 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops([clock_root $inst]) [list $row $key $inst]
}
foreach clock [array names flops] {
    if {![info exists scan_chains($clock)]} { error "scan: [llength $flops($clock)] scan flops on '$clock', which has no chains" }
}

# =============================================================================
# Chains
# =============================================================================

set chain 0
set leaf_count 0
set mid_count 0
set scan_root [[$block findBTerm scan_en] getNet]
foreach clock {core_clk pcie_clk} {
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]] { lindex $item 2 }]
    set total [llength $ordered]
    set count $scan_chains($clock)
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        # SI from scan_in, QN to the next SI, the last QN to scan_out
        set net [port_net "scan_in\[$chain\]"]
        foreach flop $members {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set old [$out getNet]
        $out disconnect
        $out connect $net
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
        }

        # scan_en: a buffer for each run of flops, a buffer for each run of
        # those, and one for the chain
        set leaves {}
        for {set first 0} {$first < $length} {incr first $scan_leaf_fanout} {
            set run [lrange $members $first [expr {$first + $scan_leaf_fanout - 1}]]
            lappend leaves [drive_group $run SE "scan_en_leaf$leaf_count"]
            incr leaf_count
        }
        set mids {}
        for {set first 0} {$first < [llength $leaves]} {incr first $scan_mid_fanout} {
            set run [lrange $leaves $first [expr {$first + $scan_mid_fanout - 1}]]
            lappend mids [drive_group $run A "scan_en_mid$mid_count"]
            incr mid_count
        }
        set trunk [drive_group $mids A "scan_en_chain$chain"]
        [$trunk findITerm A] connect $scan_root

        puts "scan: chain $chain on $clock, $length flops"
        incr chain
    }
}
global_connect
puts "scan: $chain chains, scan_en tree of $leaf_count leaf, $mid_count middle and $chain chain buffers"
