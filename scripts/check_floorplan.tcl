# -----------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan, pin, grid and scan rules of a layout
# -----------------------------------------------------------------------------
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF, CHECK_STAGE
# (floorplan, place, cts or route) and FLOW_HOME set. Exits 1 on any failure.

source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
read_def $::env(CHECK_DEF)

set stage  $::env(CHECK_STAGE)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failed 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failed
}
proc um {value} { expr {double($value) / $::dbu} }

# =============================================================================
# Utilization
# =============================================================================

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst }
    if {[string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.3f, core %.3f x %.3f um, die %.3f x %.3f um" $utilization \
          [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]
if {$stage eq "floorplan" && $utilization > $utilization_ceiling} {
    fail [format "utilization %.3f is above the ceiling of %.2f" $utilization $utilization_ceiling]
}
if {$stage eq "place" && $utilization > $placed_ceiling} {
    fail [format "placed utilization %.3f is above the ceiling of %.2f" $utilization $placed_ceiling]
}

# Fixed outline, to the database unit
set outline [list \
    die_width   [$die dx]  $die_width \
    die_height  [$die dy]  $die_height \
    core_width  [$core dx] $core_width \
    core_height [$core dy] $core_height \
    core_west   [expr {[$core xMin] - [$die xMin]}] $core_margin \
    core_south  [expr {[$core yMin] - [$die yMin]}] $core_margin]
foreach {name value figure} $outline {
    if {$value != round($figure * $dbu)} {
        fail [format "%s %.3f um, not the fixed %.3f um" $name [um $value] $figure]
    }
}

# =============================================================================
# Macros
# =============================================================================

foreach {master count} $macro_counts {
    set found [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] $master]]
    if {$found != $count} { fail "$found instances of $master, not $count" }
}

set halo   [expr {round($macro_halo * $dbu)}]
set narrow [expr {round($narrow_channel * $dbu)}]
set track  [expr {round(0.048 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { fail "$name is placed [$inst getOrient], not R0 or MY" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fail "$name lies outside the core" }
    if {([$box yMin] - [$die yMin]) % $track != 0} { fail "$name is off the M4 track grid" }
    # flush with an edge it comes near
    foreach {low edge} [list [$box xMin] [$core xMin] [$core xMax] [$box xMax] \
                             [$box yMin] [$core yMin] [$core yMax] [$box yMax]] {
        set gap [expr {$low - $edge}]
        if {$gap > 0 && $gap < $narrow} { fail "$name stands [um $gap] um off the core edge" }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Rows keep a halo from every macro
foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
            [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
            fail "row [$row getName] enters the halo of [$inst getName]"
        }
    }
}

# Channels narrower than a pin channel carry a soft blockage
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
proc covered {x1 y1 x2 y2} {
    foreach box $::soft {
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { return 1 }
    }
    return 0
}
foreach a $macros {
    foreach b $macros {
        set abox [$a getBBox]
        set bbox [$b getBBox]
        set gap  [expr {[$bbox xMin] - [$abox xMax]}]
        set low  [expr {max([$abox yMin], [$bbox yMin])}]
        set high [expr {min([$abox yMax], [$bbox yMax])}]
        if {$gap > 0 && $gap < $narrow && $high > $low && ![covered [$abox xMax] $low [$bbox xMin] $high]} {
            fail "channel between [$a getName] and [$b getName] has no soft blockage"
        }
        set gap  [expr {[$bbox yMin] - [$abox yMax]}]
        set low  [expr {max([$abox xMin], [$bbox xMin])}]
        set high [expr {min([$abox xMax], [$bbox xMax])}]
        if {$gap > 0 && $gap < $narrow && $high > $low && ![covered $low [$abox yMax] $high [$bbox yMin]]} {
            fail "channel between [$a getName] and [$b getName] has no soft blockage"
        }
    }
}

# =============================================================================
# Pins
# =============================================================================

set sides {
    ingress_*    west
    egress_*     east
    ack_*        east
    read_desc_*  north
    completion_* north
    core_clk     south
    pcie_clk     south
    *_rst_n      south
    scan_*       south
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin $name has a shape on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    if {$side eq ""} { fail "port $name has no side"; continue }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getRoutingLevel] > 7} { fail "port $name is on $layer, above M7" }
            set at(west)  [expr {[$box xMin] == [$die xMin]}]
            set at(east)  [expr {[$box xMax] == [$die xMax]}]
            set at(south) [expr {[$box yMin] == [$die yMin]}]
            set at(north) [expr {[$box yMax] == [$die yMax]}]
            if {!$at($side)} { fail "port $name is not on the $side edge" }
        }
    }
    if {[llength [$bterm getBPins]] == 0} { fail "port $name is not placed" }
}

# =============================================================================
# Power grid and supply pins
# =============================================================================

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no $net_name net"; continue }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    foreach layer {M1 M2 M8 M9} {
        if {![dict exists $layers $layer]} { fail "$net_name has no $layer wires" }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# =============================================================================
# Layout settings
# =============================================================================

lassign [split $signal_layers -] bottom top
if {[[[$block getTech] findLayer $top] getRoutingLevel] > 7} { fail "signal routing reaches $top" }
foreach layer [array names grid_strap] {
    if {$layer ni {M5 M6 M7 M8 M9}} { fail "grid strap on unexpected layer $layer" }
}

# =============================================================================
# Scan chains
# =============================================================================

proc flop_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [lindex [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}
        }] 0]
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Next scan flop or ports on a chain net, through the buffers and inverters
# that repair puts on it
proc chain_step {net} {
    set nets [list $net]
    set ports {}
    for {set index 0} {$index < [llength $nets] && $index < 4096} {incr index} {
        set current [lindex $nets $index]
        foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return [list $inst $ports] }
            if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list "" $ports]
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stage ne "floorplan" && ($scan_flops == 0 || $stitched != $scan_flops)} {
    fail "$stitched of $scan_flops scan flops are on a chain"
}
if {$stitched == 0} {
    puts "scan: $scan_flops scan flops, not stitched yet"
} else {
    array set chain_length {}
    array set chain_domain {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set domains {}
        set ends {}
        while {$net ne "NULL"} {
            lassign [chain_step $net] next ends
            if {$next eq ""} break
            incr length
            dict set domains [flop_domain $next] 1
            set net [[$next findITerm QN] getNet]
        }
        if {"scan_out\[$chain\]" ni $ends} { fail "chain $chain does not end at scan_out\[$chain\]" }
        if {[dict size $domains] != 1} { fail "chain $chain spans clocks [dict keys $domains]" }
        set chain_length($chain) $length
        set chain_domain($chain) [lindex [dict keys $domains] 0]
        puts "scan: chain $chain, $length flops on $chain_domain($chain)"
    }
    set chained [tcl::mathop::+ {*}[lmap {chain length} [array get chain_length] { set length }]]
    if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops are reached from the scan inputs" }
    foreach clock {core_clk pcie_clk} {
        set lengths {}
        foreach chain [array names chain_domain] {
            if {$chain_domain($chain) eq $clock} { lappend lengths $chain_length($chain) }
        }
        if {[llength $lengths] != $scan_chains($clock)} {
            fail "[llength $lengths] chains on $clock, not $scan_chains($clock)"
        } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
            fail "chains on $clock are not balanced: $lengths"
        }
    }
}

# =============================================================================
# Verdict
# =============================================================================

if {$failed} {
    puts "check_floorplan: $failed failures in $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: pass, $::env(CHECK_DEF)"
exit 0
