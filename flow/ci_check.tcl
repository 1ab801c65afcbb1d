# -----------------------------------------------------------------------------
# ci_check.tcl    Constraint, placement and supply checks of the CI flow
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set failed 0
proc fail {text} {
    puts "ci_check: FAIL $text"
    incr ::failed
}

# Unconstrained endpoints and missing delays
sta::with_output_to_variable setup_text { check_setup -verbose }
foreach line [split [string trim $setup_text] \n] {
    if {[string trim $line] ne ""} { fail "check_setup: [string trim $line]" }
}

# Legal placement, macros included
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }

# Supply pins and grid
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$open_pins < 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
            incr open_pins
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failed} {
    puts "ci_check: $failed failures"
} else {
    puts "ci_check: pass"
}
