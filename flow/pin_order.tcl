#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# pin_order.tcl    Pin order file from the DEF pins
# -----------------------------------------------------------------------------

# Usage: tclsh flow/pin_order.tcl DEF OUTPUT

lassign $argv def_file out_file
if {$def_file eq "" || $out_file eq ""} {
    puts stderr "usage: pin_order.tcl DEF OUTPUT"
    exit 2
}

# =============================================================================
# PINS section
# =============================================================================

# Only the header and the PINS section are read. The statements are split at
# each semicolon, since one pin spans several lines.
set units     ""
set design    ""
set die       {}
set expected  -1
set statements {}
set in_pins   0
set text      ""

set channel [open $def_file r]
while {[gets $channel line] >= 0} {
    if {!$in_pins} {
        if {[regexp {^DESIGN (\S+) ;} $line -> design]} continue
        if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
            continue
        }
        if {[regexp {^PINS (\d+) ;} $line -> expected]} { set in_pins 1 }
        continue
    }
    if {[regexp {^END PINS} $line]} break
    append text " " $line
    while {[set end [string first ";" $text]] >= 0} {
        lappend statements [string trim [string range $text 0 $end-1]]
        set text [string range $text $end+1 end]
    }
}
close $channel

if {$design eq "" || $units eq "" || [llength $die] != 4 || $expected < 0} {
    puts stderr "pin_order: $def_file lacks a DESIGN, UNITS, DIEAREA or PINS line"
    exit 1
}
if {[string trim $text] ne ""} {
    puts stderr "pin_order: unterminated statement in PINS: [string trim $text]"
    exit 1
}
if {[llength $statements] != $expected} {
    puts stderr "pin_order: PINS gives $expected pins, the section holds [llength $statements]"
    exit 1
}

# =============================================================================
# Pins and their shapes
# =============================================================================

# Each pin becomes {name direction use {{layer x1 y1 x2 y2} ...}}, with the
# shapes moved to die coordinates. Every placement is north, as the pin
# script places them; any other orientation stops the script.
set pins {}
foreach statement $statements {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[lindex $tokens 0] ne "-"} {
        puts stderr "pin_order: unparsed statement: $statement"
        exit 1
    }
    set name      [lindex $tokens 1]
    set direction ""
    set use       SIGNAL
    set shapes    {}
    set port      {}
    set index     2
    while {$index < [llength $tokens]} {
        if {[lindex $tokens $index] ne "+"} {
            puts stderr "pin_order: unparsed field of $name at '[lindex $tokens $index]'"
            exit 1
        }
        set keyword [lindex $tokens $index+1]
        switch -- $keyword {
            NET       { incr index 3 }
            SPECIAL   { incr index 2 }
            DIRECTION { set direction [string tolower [lindex $tokens $index+2]]; incr index 3 }
            USE       { set use [lindex $tokens $index+2]; incr index 3 }
            PORT      { incr index 2 }
            LAYER {
                lassign [lrange $tokens $index+2 $index+11] layer open1 x1 y1 close1 open2 x2 y2 close2
                if {"$open1$close1$open2$close2" ne "()()"} {
                    puts stderr "pin_order: unparsed shape of $name"
                    exit 1
                }
                lappend port [list $layer $x1 $y1 $x2 $y2]
                incr index 11
            }
            PLACED - FIXED {
                lassign [lrange $tokens $index+2 $index+6] open x y close orient
                if {"$open$close" ne "()" || $orient ne "N"} {
                    puts stderr "pin_order: $name is placed '$orient', and only N is read"
                    exit 1
                }
                foreach shape $port {
                    lassign $shape layer x1 y1 x2 y2
                    lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                }
                set port {}
                incr index 7
            }
            default {
                puts stderr "pin_order: unknown field '$keyword' of $name"
                exit 1
            }
        }
    }
    if {[llength $port] || ![llength $shapes]} {
        puts stderr "pin_order: $name has a port without a placement"
        exit 1
    }
    lappend pins [list $name $direction $use $shapes]
}

# =============================================================================
# Edges
# =============================================================================

# A signal pin belongs to the edge that its shape touches. Supply pins are
# straps over the whole block and are listed as area pins, one row a strap.
lassign $die die_x1 die_y1 die_x2 die_y2
set rows {}
foreach pin $pins {
    lassign $pin name direction use shapes
    if {$use in {POWER GROUND}} {
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            lappend rows [list area $name $direction $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        }
        continue
    }
    if {[llength $shapes] != 1} {
        puts stderr "pin_order: signal pin $name has [llength $shapes] shapes"
        exit 1
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    if {$x1 <= $die_x1} {
        set edge west
    } elseif {$x2 >= $die_x2} {
        set edge east
    } elseif {$y2 >= $die_y2} {
        set edge north
    } elseif {$y1 <= $die_y1} {
        set edge south
    } else {
        puts stderr "pin_order: $name lies inside the die"
        exit 1
    }
    lappend rows [list $edge $name $direction $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# =============================================================================
# Order file
# =============================================================================

# West and east run south to north, north and south west to east, and the
# supply straps west to east.
set out [open $out_file w]
puts $out "# Pin order of $design, written by flow/pin_order.tcl from $def_file"
puts $out [format "# die %.3f %.3f %.3f %.3f um" \
    [expr {double($die_x1) / $units}] [expr {double($die_y1) / $units}] \
    [expr {double($die_x2) / $units}] [expr {double($die_y2) / $units}]]
puts $out [format "# %-5s %5s  %-28s %-9s %-5s %10s %10s" edge order pin direction layer x_um y_um]
set counts {}
foreach edge {west north east south area} {
    set along [expr {$edge in {west east} ? 5 : 4}]
    set order 0
    foreach row [lsort -real -index $along [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge name direction layer x y
        incr order
        puts $out [format "  %-5s %5d  %-28s %-9s %-5s %10.3f %10.3f" $edge $order $name $direction $layer \
            [expr {$x / $units}] [expr {$y / $units}]]
    }
    lappend counts "$edge $order"
}
close $out
puts "pin_order: [llength $pins] pins, [join $counts {, }]"
