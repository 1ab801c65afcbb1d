# -----------------------------------------------------------------------------
# kit_eco.tcl    Banned cells out of the routed block
# -----------------------------------------------------------------------------

source [file dirname [info script]]/kit_eco_common.tcl

set report_dir $build_dir/reports/kit_eco/remedy
file mkdir $report_dir

# =============================================================================
# Remedies
# =============================================================================

# Drive of the same function, same pins. The first six keep their width.
set swaps {
    INVxp33     INVxp67
    NAND2xp33   NAND2xp5
    AOI21xp33   AOI21xp5
    OAI21xp33   OAI21xp5
    AOI22xp33   AOI22xp5
    OAI22xp33   OAI22xp5
    NOR2xp33    NOR2xp67
    NAND3xp33   NAND3x1
    NOR3xp33    NOR3x1
    AOI31xp33   AOI31xp67
    OAI31xp33   OAI31xp67
    O2A1O1Ixp33 O2A1O1Ixp5
}

# Allowed logic of the same function. Each variant gives the inputs that
# still pass a single gate, then its parts in order of the signal: a cell
# and pairs of its pin and the source, which is a pin of the banned cell or
# @ for the net between the parts. The last part drives the output and
# keeps the banned instance's name. The variant is chosen by the input with
# the least slack in the base, so that chains (find-first, carry) keep one
# gate a stage.
set decompositions {
    OAI322xp33 {
        {{B1 B2 C1 C2} {{OR3x1 {A A1 B A2 C A3 Y @}} {OAI221xp5 {A1 B1 A2 B2 B1 C1 B2 C2 C @ Y Y}}}}
        {{A1 A2 A3}    {{OA22x2 {A1 B1 A2 B2 B1 C1 B2 C2 Y @}} {OAI31xp67 {A1 A1 A2 A2 A3 A3 B @ Y Y}}}}
    }
    OAI32xp33 {
        {{B1 B2}       {{OR3x1 {A A1 B A2 C A3 Y @}} {OAI21xp5 {A1 B1 A2 B2 B @ Y Y}}}}
        {{A1 A2 A3}    {{OR2x2 {A B1 B B2 Y @}} {OAI31xp67 {A1 A1 A2 A2 A3 A3 B @ Y Y}}}}
    }
    OAI321xp33 {
        {{B1 B2 C}     {{OR3x1 {A A1 B A2 C A3 Y @}} {OAI211xp5 {A1 B1 A2 B2 B C C @ Y Y}}}}
        {{A1 A2 A3}    {{OA21x2 {A1 B1 A2 B2 B C Y @}} {OAI31xp67 {A1 A1 A2 A2 A3 A3 B @ Y Y}}}}
    }
    OAI311xp33 {
        {{B1 C1}       {{OR3x1 {A A1 B A2 C A3 Y @}} {NAND3x1 {A @ B B1 C C1 Y Y}}}}
        {{A1 A2 A3}    {{AND2x2 {A B1 B C1 Y @}} {OAI31xp67 {A1 A1 A2 A2 A3 A3 B @ Y Y}}}}
    }
    OAI33xp33 {
        {{B1 B2 B3}    {{OR3x1 {A A1 B A2 C A3 Y @}} {OAI31xp67 {A1 B1 A2 B2 A3 B3 B @ Y Y}}}}
        {{A1 A2 A3}    {{OR3x1 {A B1 B B2 C B3 Y @}} {OAI31xp67 {A1 A1 A2 A2 A3 A3 B @ Y Y}}}}
    }
    OAI331xp33 {
        {{A1 A2 A3}    {{OA31x2 {A1 B1 A2 B2 A3 B3 B1 C1 Y @}} {OAI31xp67 {A1 A1 A2 A2 A3 A3 B @ Y Y}}}}
        {{B1 B2 B3}    {{OA31x2 {A1 A1 A2 A2 A3 A3 B1 C1 Y @}} {OAI31xp67 {A1 B1 A2 B2 A3 B3 B @ Y Y}}}}
        {{C1}          {{OA33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y @}} {NAND2xp5 {A @ B C1 Y Y}}}}
    }
    OAI332xp33 {
        {{}            {{OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y @}} {INVxp67 {A @ Y Y}}}}
    }
    OAI333xp33 {
        {{}            {{OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y @}} {INVxp67 {A @ Y Y}}}}
    }
    OAI222xp33 {
        {{A1 A2}       {{OA22x2 {A1 B1 A2 B2 B1 C1 B2 C2 Y @}} {OAI21xp5 {A1 A1 A2 A2 B @ Y Y}}}}
        {{B1 B2}       {{OA22x2 {A1 A1 A2 A2 B1 C1 B2 C2 Y @}} {OAI21xp5 {A1 B1 A2 B2 B @ Y Y}}}}
        {{C1 C2}       {{OA22x2 {A1 A1 A2 A2 B1 B1 B2 B2 Y @}} {OAI21xp5 {A1 C1 A2 C2 B @ Y Y}}}}
    }
    AOI311xp33 {
        {{A3 B C}      {{AND2x2 {A A1 B A2 Y @}} {AOI211xp5 {A1 @ A2 A3 B B C C Y Y}}}}
        {{A1 B C}      {{AND2x2 {A A2 B A3 Y @}} {AOI211xp5 {A1 A1 A2 @ B B C C Y Y}}}}
        {{A2 B C}      {{AND2x2 {A A1 B A3 Y @}} {AOI211xp5 {A1 A2 A2 @ B B C C Y Y}}}}
    }
    AOI321xp33 {
        {{A3 B1 B2 C}  {{AND2x2 {A A1 B A2 Y @}} {AOI221xp5 {A1 @ A2 A3 B1 B1 B2 B2 C C Y Y}}}}
        {{A1 B1 B2 C}  {{AND2x2 {A A2 B A3 Y @}} {AOI221xp5 {A1 A1 A2 @ B1 B1 B2 B2 C C Y Y}}}}
        {{A2 B1 B2 C}  {{AND2x2 {A A1 B A3 Y @}} {AOI221xp5 {A1 A2 A2 @ B1 B1 B2 B2 C C Y Y}}}}
    }
    AOI331xp33 {
        {{A1 A2 A3}    {{AO31x2 {A1 B1 A2 B2 A3 B3 B C1 Y @}} {AOI31xp67 {A1 A1 A2 A2 A3 A3 B @ Y Y}}}}
        {{B1 B2 B3}    {{AO31x2 {A1 A1 A2 A2 A3 A3 B C1 Y @}} {AOI31xp67 {A1 B1 A2 B2 A3 B3 B @ Y Y}}}}
        {{C1}          {{AO33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y @}} {NOR2xp67 {A @ B C1 Y Y}}}}
    }
    AOI332xp33 {
        {{}            {{AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y @}} {INVxp67 {A @ Y Y}}}}
    }
    AOI333xp33 {
        {{}            {{AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y @}} {INVxp67 {A @ Y Y}}}}
    }
    AOI32xp33 {
        {{A1 A2 A3}    {{AND2x2 {A B1 B B2 Y @}} {AOI31xp67 {A1 A1 A2 A2 A3 A3 B @ Y Y}}}}
        {{B1 B2}       {{AND3x1 {A A1 B A2 C A3 Y @}} {AOI21xp5 {A1 B1 A2 B2 B @ Y Y}}}}
    }
    AOI33xp33 {
        {{A1 A2 A3}    {{AND3x1 {A B1 B B2 C B3 Y @}} {AOI31xp67 {A1 A1 A2 A2 A3 A3 B @ Y Y}}}}
        {{B1 B2 B3}    {{AND3x1 {A A1 B A2 C A3 Y @}} {AOI31xp67 {A1 B1 A2 B2 A3 B3 B @ Y Y}}}}
    }
    AOI222xp33 {
        {{A1 A2}       {{AO22x1 {A1 B1 A2 B2 B1 C1 B2 C2 Y @}} {AOI21xp5 {A1 A1 A2 A2 B @ Y Y}}}}
        {{B1 B2}       {{AO22x1 {A1 A1 A2 A2 B1 C1 B2 C2 Y @}} {AOI21xp5 {A1 B1 A2 B2 B @ Y Y}}}}
        {{C1 C2}       {{AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y @}} {AOI21xp5 {A1 C1 A2 C2 B @ Y Y}}}}
    }
    A2O1A1Ixp33 {
        {{B C}         {{AND2x2 {A A1 B A2 Y @}} {AOI22xp5 {A1 @ A2 C B1 B B2 C Y Y}}}}
        {{A1 B}        {{AND2x2 {A A2 B C Y @}} {AOI22xp5 {A1 A1 A2 @ B1 B B2 C Y Y}}}}
        {{A2 B}        {{AND2x2 {A A1 B C Y @}} {AOI22xp5 {A1 A2 A2 @ B1 B B2 C Y Y}}}}
    }
    MAJIxp5 {
        {{C}           {{OR2x2 {A A B B Y @}} {AOI22xp5 {A1 A A2 B B1 @ B2 C Y Y}}}}
        {{A}           {{OR2x2 {A B B C Y @}} {AOI22xp5 {A1 B A2 C B1 @ B2 A Y Y}}}}
        {{B}           {{OR2x2 {A A B C Y @}} {AOI22xp5 {A1 A A2 C B1 @ B2 B Y Y}}}}
    }
    MAJx2 {
        {{C}           {{OR2x2 {A A B B Y @}} {AO22x2 {A1 A A2 B B1 @ B2 C Y Y}}}}
        {{A}           {{OR2x2 {A B B C Y @}} {AO22x2 {A1 B A2 C B1 @ B2 A Y Y}}}}
        {{B}           {{OR2x2 {A A B C Y @}} {AO22x2 {A1 A A2 C B1 @ B2 B Y Y}}}}
    }
}
dict set decompositions MAJx3 [dict get $decompositions MAJx2]

# Input with the least setup slack of each banned cell in the base
set critical_input {}
set channel [open $::env(FLOW_CRITICAL_INPUTS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} { dict set critical_input [lindex $line 0] [lindex $line 1] }
}
close $channel

proc pick_variant {name variants} {
    set pin [expr {[dict exists $::critical_input $name] ? [dict get $::critical_input $name] : ""}]
    foreach variant $variants {
        if {$pin in [lindex $variant 0]} { return [lindex $variant 1] }
    }
    return [lindex $variants 0 1]
}

proc master_of {cell vt} {
    set master [$::db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL" || [llength [get_lib_cells -quiet */${cell}_ASAP7_75t_$vt]] == 0} {
        error "kit_eco: ${cell}_ASAP7_75t_$vt is not in the updated kit"
    }
    return $master
}

# Pin shapes of the new master cover those of the old one, so the wires
# that reach the old pins still connect.
proc pins_covered {old new} {
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} { return 0 }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set inside 0
                foreach other_pin [$other getMPins] {
                    foreach other_box [$other_pin getGeometry] {
                        if {[$other_box getTechLayer] eq [$box getTechLayer]
                            && [$other_box xMin] <= [$box xMin] && [$other_box yMin] <= [$box yMin]
                            && [$other_box xMax] >= [$box xMax] && [$other_box yMax] >= [$box yMax]} {
                            set inside 1
                        }
                    }
                }
                if {!$inside} { return 0 }
            }
        }
    }
    return 1
}

set part_index 0
proc decompose {inst parts vt} {
    set name   [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "kit_eco: $name/[[$iterm getMTerm] getName] is unconnected" }
        dict set nets [[$iterm getMTerm] getName] $net
    }
    set used {}
    incr ::part_index
    set inner [odb::dbNet_create $::block kit_eco_net_$::part_index]
    set masters {}
    foreach part $parts { lappend masters [master_of [lindex $part 0] $vt] }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst

    set created {}
    foreach part $parts master $masters {
        lassign $part cell pins
        set part_name kit_eco_part_${::part_index}_[llength $created]
        if {[llength $created] == [llength $parts] - 1} { set part_name $name }
        set new [odb::dbInst_create $::block $master $part_name]
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        $new setDoNotTouch $kept
        foreach {pin source} $pins {
            set iterm [$new findITerm $pin]
            if {$iterm eq "NULL"} { error "kit_eco: $cell has no pin $pin" }
            if {$source eq "@"} {
                $iterm connect $inner
            } else {
                $iterm connect [dict get $nets $source]
                dict set used $source 1
            }
        }
        lappend created $new
    }
    if {[dict size $used] != [dict size $nets]} {
        error "kit_eco: the parts of $name leave out pins [dict keys [dict remove $nets {*}[dict keys $used]]]"
    }
    return $created
}

# =============================================================================
# Banned instances
# =============================================================================

remove_fillers
set record [record_layout]
global_route -start_incremental

set counts [dict create twin 0 wider 0 decomposed 0 parts 0 flop 0]
set by_type {}
set reroute {}
set movable {}
foreach inst [$block getInsts] {
    set old [$inst getMaster]
    set old_name [$old getName]
    set banned 0
    foreach pattern $kit_banned {
        if {[string match $pattern $old_name]} { set banned 1 }
    }
    if {!$banned} continue
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $old_name -> cell vt]} {
        error "kit_eco: cannot read the cell name $old_name"
    }
    dict incr by_type $old_name

    if {[dict exists $swaps $cell] || $vt eq "SL" && [regexp {^(DFF|SDF)} $cell]} {
        if {[dict exists $swaps $cell]} {
            set new [master_of [dict get $swaps $cell] $vt]
            set kind [expr {[$new getWidth] == [$old getWidth] ? "twin" : "wider"}]
        } else {
            set new [master_of $cell L]
            set kind flop
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {![$inst swapMaster $new]} { error "kit_eco: $old_name cannot be swapped for [$new getName]" }
        $inst setDoNotTouch $kept
        if {![pins_covered $old $new]} { lappend reroute $inst }
        if {$kind eq "wider"} { lappend movable $inst }
        dict incr counts $kind
    } elseif {[dict exists $decompositions $cell]} {
        set parts [decompose $inst [pick_variant [$inst getName] [dict get $decompositions $cell]] $vt]
        lappend movable {*}$parts
        dict incr counts decomposed
        dict incr counts parts [expr {[llength $parts] - 1}]
    } else {
        error "kit_eco: no remedy for $old_name"
    }
}

# =============================================================================
# Placement and routing of the changed cells
# =============================================================================

# Same-width twins stay where they are, locked with the unchanged cells.
legalise_only $movable
set moved [changed_cells $record]
set touched [signal_nets_of [concat $movable $reroute]]
set destroyed [destroy_wires $touched]
set placed_again [llength $movable]
puts "kit_eco: [llength $moved] cells changed, $placed_again placed again, [llength $touched] nets touched,\
    $destroyed wires removed"
set violations [route_changes $report_dir]

finish_layout $build_dir/1_remedy

# =============================================================================
# Report
# =============================================================================

set channel [open $report_dir/remedy.txt w]
dict for {kind count} $counts {
    puts $channel [format "%-26s %d" $kind $count]
}
puts $channel [format "%-26s %d" pins_differ [llength $reroute]]
puts $channel [format "%-26s %d" cells_placed_again $placed_again]
puts $channel [format "%-26s %d" nets_rerouted [llength $touched]]
puts $channel [format "%-26s %d" router_violations $violations]
foreach {type count} [lsort -stride 2 -index 1 -integer -decreasing $by_type] {
    puts $channel [format "type %-40s %d" $type $count]
}
close $channel
puts "kit_eco: [dict get $counts twin] twins, [dict get $counts wider] wider drives, [dict get $counts flop] flops,\
    [dict get $counts decomposed] decomposed into [dict get $counts parts] more cells"

report_updated $report_dir
