# -----------------------------------------------------------------------------
# views_check.tcl    Liberty views read back and ordered by corner
# -----------------------------------------------------------------------------

# Runs in sta. Every corner's model is read into a corner of its own, and an
# instance of the block is timed from each clock pin to every output. The
# clock-to-output and the minimum period must fall from each corner to the
# next, slowest first. A model written with a slower corner loaded shows that
# corner's figures and fails here.

set views_dir $::env(VIEWS_DIR)
set design    $::env(VIEWS_DESIGN)
set corners   $::env(VIEWS_CORNERS)
set pin_file  $::env(VIEWS_PINS)
set work_dir  $::env(VIEWS_WORK)

proc fail {message} {
    puts "views_check: FAIL $message"
    exit 1
}

# =============================================================================
# Read back
# =============================================================================

define_corners {*}$corners
foreach corner $corners {
    set lib_file $views_dir/${design}_$corner.lib
    if {![file exists $lib_file]} { fail "$lib_file is missing" }
    if {[catch {read_liberty -corner $corner $lib_file} message]} { fail "$lib_file does not read: $message" }
    if {![llength [get_lib_cells -quiet ${design}_$corner/$design]]} {
        fail "$lib_file has no cell $design in library ${design}_$corner"
    }
}

file mkdir $work_dir
set wrapper $work_dir/views_check_top.v
set channel [open $wrapper w]
puts $channel "module views_check_top;\n  $design u_block ();\nendmodule"
close $channel
read_verilog $wrapper
if {[catch {link_design views_check_top} message]} { fail "the instance does not link: $message" }

# =============================================================================
# Ports against the pin order
# =============================================================================

set lib_ports [lsort [lmap pin [get_pins u_block/*] { get_property $pin lib_pin_name }]]

set def_ports {}
set channel [open $pin_file r]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge order name
    if {$edge ne "area"} { lappend def_ports $name }
}
close $channel
set def_ports [lsort $def_ports]

if {![llength $def_ports]} { fail "$pin_file lists no signal pins" }
if {$lib_ports ne $def_ports} {
    set missing [lmap name $def_ports { expr {$name in $lib_ports ? [continue] : $name} }]
    set extra   [lmap name $lib_ports { expr {$name in $def_ports ? [continue] : $name} }]
    fail "ports differ from the pin order: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}
puts "views_check: [llength $lib_ports] ports match the pin order"

# =============================================================================
# Clock-to-output by corner
# =============================================================================

set clock_pins [lmap pin [get_lib_pins ${design}_[lindex $corners 0]/$design/*] {
    expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]}
}]
if {![llength $clock_pins]} { fail "no clock pin in the model" }
foreach name $clock_pins {
    create_clock -name $name -period 1000 [get_pins u_block/$name]
}

# With an ideal clock the model's own insertion delay is taken off its arcs.
# Propagated, each arc counts from the clock pin, as the top sees it.
set_propagated_clock [all_clocks]

# Late is the latest output of a clock, early the earliest.
foreach corner $corners {
    foreach clock $clock_pins {
        foreach {delay_type key} {max late min early} {
            set ends [find_timing_paths -unconstrained -path_delay $delay_type -corner $corner \
                -from [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1]
            if {![llength $ends]} { fail "$corner: no path from $clock to an output" }
            set arrivals [lmap end $ends { get_property [lindex [get_property $end points] end] arrival }]
            set figure($corner,$clock,$key) [tcl::mathfunc::$delay_type {*}$arrivals]
        }
        puts [format "views_check: %-8s %-9s clock-to-output late %7.1f ps  early %7.1f ps  (%d outputs)" \
            $corner $clock $figure($corner,$clock,late) $figure($corner,$clock,early) [llength $ends]]
    }
}

# =============================================================================
# Minimum period by corner
# =============================================================================

# OpenSTA does not time the model's minimum_period groups, so they are read
# from the text. Each clock pin must have one, and a corner's figure that
# equals a slower corner's shows that the slower corner was loaded too.
foreach corner $corners {
    set pin ""
    set in_period 0
    set channel [open $views_dir/${design}_$corner.lib r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set in_period 0 }
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} { set in_period 0 }
        if {[regexp {timing_type\s*:\s*minimum_period\s*;} $line]} { set in_period 1 }
        if {$in_period && [regexp {values\s*\(\s*"([^"]+)"} $line -> value]} {
            if {![string is double -strict $value]} { fail "$corner: minimum period of $pin unparsed: $line" }
            if {![info exists figure($corner,$pin,period)] || $value > $figure($corner,$pin,period)} {
                set figure($corner,$pin,period) $value
            }
        }
    }
    close $channel
    foreach clock $clock_pins {
        if {![info exists figure($corner,$clock,period)]} { fail "$corner: no minimum period on $clock" }
        puts [format "views_check: %-8s %-9s minimum period %7.1f ps" $corner $clock $figure($corner,$clock,period)]
    }
}

# =============================================================================
# Order of the corners
# =============================================================================

set faults 0
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
    foreach clock $clock_pins {
        foreach key {late early period} {
            if {$figure($faster,$clock,$key) >= $figure($slower,$clock,$key)} {
                puts [format "views_check: FAIL %s %s %s %.1f ps is not below %s's %.1f ps" $faster $clock \
                    [expr {$key eq "period" ? "minimum period" : "$key clock-to-output"}] \
                    $figure($faster,$clock,$key) $slower $figure($slower,$clock,$key)]
                incr faults
            }
        }
    }
}
if {$faults} { exit 1 }
puts "views_check: pass"
