# -----------------------------------------------------------------------------
# views_lef_check.tcl    Abstract LEF read back against the pin order
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set design   $::env(VIEWS_DESIGN)
set lef_file $::env(VIEWS_LEF)
set pin_file $::env(VIEWS_PINS)

proc fail {message} {
    puts "views_lef_check: FAIL $message"
    exit 1
}

# =============================================================================
# Read back
# =============================================================================

read_lef $tech_lef
if {[catch {read_lef $lef_file} message]} { fail "$lef_file does not read: $message" }

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail "$lef_file has no macro $design" }
if {[$master getType] ne "BLOCK"} { fail "$design is of class [$master getType], not BLOCK" }

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# =============================================================================
# Outline and pins against the pin order
# =============================================================================

set channel [open $pin_file r]
set expected {}
set die {}
while {[gets $channel line] >= 0} {
    if {[regexp {^# die (\S+) (\S+) (\S+) (\S+) um} $line -> x1 y1 x2 y2]} { set die [list $x1 $y1 $x2 $y2] }
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge order name direction layer x y
    if {$edge ne "area"} { dict set expected $name [list $layer $x $y] }
}
close $channel
if {[llength $die] != 4 || ![dict size $expected]} { fail "$pin_file has no die line or no signal pins" }

lassign $die die_x1 die_y1 die_x2 die_y2
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - ($die_x2 - $die_x1)) > 0.001 || abs($height - ($die_y2 - $die_y1)) > 0.001} {
    fail "macro is $width x $height um, the die [expr {$die_x2 - $die_x1}] x [expr {$die_y2 - $die_y1}] um"
}

# Each signal pin must stand at the place and on the layer that the DEF gives.
set faults 0
set supplies {}
set signals 0
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    incr signals
    if {![dict exists $expected $name]} {
        puts "views_lef_check: FAIL pin $name is not in the pin order"
        incr faults
        continue
    }
    lassign [dict get $expected $name] layer x y
    set boxes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
    set found 0
    foreach box $boxes {
        set center_x [expr {($die_x1 * $dbu + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
        set center_y [expr {($die_y1 * $dbu + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
        if {[[$box getTechLayer] getName] eq $layer && abs($center_x - $x) < 0.001 && abs($center_y - $y) < 0.001} {
            set found 1
        }
    }
    if {!$found} {
        puts "views_lef_check: FAIL pin $name is not on $layer at ($x, $y)"
        incr faults
    }
}
if {$signals != [dict size $expected]} {
    puts "views_lef_check: FAIL the LEF has $signals signal pins, the pin order [dict size $expected]"
    incr faults
}
if {[llength $supplies] == 0} {
    puts "views_lef_check: FAIL no supply pin"
    incr faults
}

# =============================================================================
# Obstructions
# =============================================================================

set layers {}
foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
}
if {![dict size $layers]} {
    puts "views_lef_check: FAIL no obstruction"
    incr faults
}

if {$faults} { exit 1 }
puts "views_lef_check: $design [format %.3f $width] x [format %.3f $height] um, $signals signal pins at their DEF places, supplies [lsort $supplies]"
puts "views_lef_check: obstructions on [lsort [dict keys $layers]]"
puts "views_lef_check: pass"
