# -----------------------------------------------------------------------------
# clock_skew.tcl    Clock arrival spread of core_clk at one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl

set corner [string trim $::env(SKEW_CORNER)]
set clock  core_clk
set limit  $::env(SKEW_LIMIT_PS)
set result $::env(SKEW_RESULT)
file delete $result

proc stop {text} {
    puts "clock_skew: $::corner cannot be judged, $text"
    exit 1
}

# =============================================================================
# Libraries and design
# =============================================================================

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

switch $corner {
    slow    { set libs $slow_libs }
    fast    { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    default { stop "no corner '$corner'" }
}
foreach lib $libs { read_liberty $lib }
read_def $::env(SKEW_DEF)

set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Sign-off parasitics
# =============================================================================

read_spef $::env(SKEW_SPEF)

# Drivers without loads (unread macro outputs and ports) have no parasitics
# and are passed by. Any other unannotated driver means a SPEF of another
# layout.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)\nFound \d+ partially} $annotation -> count listed]} {
    stop "no annotation count in the report"
}
set missing 0
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net eq ""} { stop "unannotated driver $name has no net in the design" }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { incr missing }
}
puts "clock_skew: $corner, $count unannotated drivers, $missing of them with loads"
if {$missing > 0} {
    stop "$missing loaded nets are not annotated by $::env(SKEW_SPEF)"
}

# =============================================================================
# Clock pins of the domain
# =============================================================================

# Registers by their Liberty function, so clock gates (latches) are left out.
# Macros have timing checks but no register function, so their clock pins
# are taken by the Liberty clock attribute and the clock that reaches them.
set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
set register_count [llength $sinks]
set macro_count 0
foreach macro $macro_names {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
            lappend sinks $pin
            incr macro_count
        }
    }
}
if {$register_count == 0 || $macro_count == 0} {
    stop "$register_count register and $macro_count macro clock pins found on $clock"
}

# =============================================================================
# Spread of the rising edge
# =============================================================================

proc spread {pins} {
    set late  -1e30
    set early  1e30
    foreach pin $pins {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {![string is double -strict $max] || ![string is double -strict $min]} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        if {$max > $late}  { set late $max;  set late_pin  [get_full_name $pin] }
        if {$min < $early} { set early $min; set early_pin [get_full_name $pin] }
    }
    return [list [expr {$late - $early}] $early $early_pin $late $late_pin]
}

lassign [spread $sinks] derated
unset_timing_derate
lassign [spread $sinks] nominal early early_pin late late_pin

puts [format "clock_skew: %s, %d register and %d macro clock pins of %s" \
          $corner $register_count $macro_count $clock]
puts [format "clock_skew: %s, earliest %.1f ps at %s, latest %.1f ps at %s" \
          $corner $early $early_pin $late $late_pin]
set verdict [expr {$nominal <= $limit ? "pass" : "fail"}]
puts [format "clock_skew: %s %s, spread %.1f ps nominal against %s ps, %.1f ps with derates" \
          $corner $verdict $nominal $limit $derated]

set channel [open $result w]
puts $channel [format "%s %s %.1f %.1f" $corner $verdict $nominal $derated]
close $channel
exit [expr {$verdict eq "pass" ? 0 : 1}]
