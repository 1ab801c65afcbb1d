# -----------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, rows, power grid and pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} { expr {double($value) / $::dbu} }
proc snap {value grid} { expr {round(ceil($value / $grid - 1e-9)) * $grid} }

# =============================================================================
# Outline
# =============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]

if {abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
    error "floorplan: die $die_width x $die_height um is not the core with a $core_margin um margin"
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set west  $core_margin
set south $core_margin
set east  [expr {$core_margin + $core_width}]
set north [expr {$core_margin + $core_height}]

# =============================================================================
# Macros by group
# =============================================================================

foreach {group master patterns} $macro_groups {
    set candidates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend candidates $inst }
    }
    set macros($group) {}
    foreach pattern $patterns {
        set found {}
        foreach inst $candidates {
            if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend found [$inst getName] }
        }
        if {[llength $found] != 1} {
            error "floorplan: $group pattern $pattern matches [llength $found] instances of $master"
        }
        lappend macros($group) [lindex $found 0]
    }
    set macro_width($group)  [to_um [[[$block findInst [lindex $macros($group) 0]] getMaster] getWidth]]
    set macro_height($group) [to_um [[[$block findInst [lindex $macros($group) 0]] getMaster] getHeight]]
}

set grouped [concat {*}[lmap group [array names macros] { set macros($group) }]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $grouped} {
        error "floorplan: macro [$inst getName] belongs to no group"
    }
}

# Every pin is on the macro's west edge in R0. MY turns it to the east edge,
# so a pair MY, R0 faces one channel.
proc place_pair {left right x y channel group} {
    set w $::macro_width($group)
    place_macro -macro_name $left  -location [list $x $y] -orientation MY -exact
    place_macro -macro_name $right -location [list [expr {$x + $w + $channel}] $y] -orientation R0 -exact
}

# Ingress FIFO: two columns of three, flush west and south
set fifo_step [snap [expr {$macro_height(fifo) + 2 * $macro_halo}] 0.048]
for {set row 0} {$row < 3} {incr row} {
    set y [expr {$south + $row * $fifo_step}]
    place_pair [lindex $macros(fifo) [expr {2 * $row}]] [lindex $macros(fifo) [expr {2 * $row + 1}]] \
        $west $y $fifo_channel fifo
}
set fifo_east [expr {$west + 2 * $macro_width(fifo) + $fifo_channel}]

# Protection table east of the FIFO, pins facing east to the region check
set protection_x [snap [expr {$fifo_east + 2 * $macro_halo}] 0.054]
place_macro -macro_name [lindex $macros(protection) 0] -location [list $protection_x $south] \
    -orientation MY -exact
set protection_east [expr {$protection_x + $macro_width(protection)}]

# Beat buffer: one row of four mirrored pairs, flush south and east
set pair_width [expr {2 * $macro_width(beat) + $pin_channel}]
set beat_west  [expr {$east - 4 * $pair_width}]
for {set pair 0} {$pair < 4} {incr pair} {
    place_pair [lindex $macros(beat) [expr {2 * $pair}]] [lindex $macros(beat) [expr {2 * $pair + 1}]] \
        [expr {$beat_west + $pair * $pair_width}] $south $pin_channel beat
}
if {$beat_west < $protection_east + 20.0} {
    error "floorplan: beat buffer row starts at [format %.1f $beat_west] um, too close to the protection table"
}

# Completion tags in the north-east corner
set tags_x [expr {$east - 2 * $macro_width(tags) - $pin_channel}]
place_pair {*}$macros(tags) $tags_x [expr {$north - $macro_height(tags)}] $pin_channel tags

# QP context in the north band centre, one mirrored pair for each depth of
# 64 QPs. The backs of two pairs face each other across two halos.
set context_pairs [expr {[llength $macros(context)] / 2}]
set context_pair  [expr {2 * $macro_width(context) + $pin_channel}]
set context_gap   [expr {2 * $macro_halo}]
set context_span  [expr {$context_pairs * $context_pair + ($context_pairs - 1) * $context_gap}]
set context_x     [snap [expr {$west + ($core_width - $context_span) / 2}] 0.054]
for {set pair 0} {$pair < $context_pairs} {incr pair} {
    place_pair {*}[lrange $macros(context) [expr {2 * $pair}] [expr {2 * $pair + 1}]] \
        [expr {$context_x + $pair * ($context_pair + $context_gap)}] [expr {$north - $macro_height(context)}] \
        $pin_channel context
}
set context_east [expr {$context_x + $context_span}]

# Pending queue centred between the context and the tags
set pending_span [expr {2 * $macro_width(pending) + $pin_channel}]
set pending_x    [snap [expr {($context_east + $tags_x - $pending_span) / 2}] 0.054]
place_pair {*}$macros(pending) $pending_x [expr {$north - $macro_height(pending)}] $pin_channel pending
if {$pending_x < $context_east + 2 * $macro_halo || $pending_x + $pending_span > $tags_x - 2 * $macro_halo} {
    error "floorplan: pending queue at [format %.1f $pending_x] um does not fit between the context and the tags"
}

foreach group [array names macros] {
    foreach name $macros($group) { [$block findInst $name] setPlacementStatus FIRM }
}

# =============================================================================
# Rows, halos and channel blockages
# =============================================================================

# Rows are cut a halo away from every macro, and a channel between two
# macros that is narrower than a pin channel gets a soft blockage, so that it
# holds only buffers that the repair puts there.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set limit [expr {round($narrow_channel * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
}
set channel_count 0
foreach a $boxes {
    foreach b $boxes {
        if {$a eq $b} continue
        # west-east neighbours
        set gap [expr {[$b xMin] - [$a xMax]}]
        set low [expr {max([$a yMin], [$b yMin])}]
        set high [expr {min([$a yMax], [$b yMax])}]
        if {$gap > 0 && $gap < $limit && $high > $low} {
            set blockage [odb::dbBlockage_create $block [$a xMax] $low [$b xMin] $high]
            $blockage setSoft
            incr channel_count
        }
        # south-north neighbours
        set gap [expr {[$b yMin] - [$a yMax]}]
        set low [expr {max([$a xMin], [$b xMin])}]
        set high [expr {min([$a xMax], [$b xMax])}]
        if {$gap > 0 && $gap < $limit && $high > $low} {
            set blockage [odb::dbBlockage_create $block $low [$a yMax] $high [$b yMin]]
            $blockage setSoft
            incr channel_count
        }
    }
}
puts "floorplan: $channel_count narrow channels under soft blockages"

# =============================================================================
# Clock gates
# =============================================================================

# Clock cells are LVT. A gate of another Vt takes its LVT twin, which has the
# same footprint and pins.
set db [ord::get_db]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICG\w+_ASAP7_75t_)(R|SL)$} $name -> stem]} {
        $inst swapMaster [$db findMaster ${stem}L]
    }
}

# =============================================================================
# Power grid
# =============================================================================

source [file dirname [info script]]/pdn.tcl

# =============================================================================
# Pins
# =============================================================================

source [file dirname [info script]]/pins.tcl

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def

# =============================================================================
# Scan flops
# =============================================================================

if {$::env(FLOW_SCAN) eq "1"} {
    source [file dirname [info script]]/scan_swap.tcl
}
write_db  $build_dir/2_1_scan.odb
write_def $build_dir/2_1_scan.def
