# -----------------------------------------------------------------------------
# kit_eco_base.tcl    Base block timed on the old and new rules
# -----------------------------------------------------------------------------

source [file dirname [info script]]/kit_eco_common.tcl

# =============================================================================
# Timing on both sets of rules
# =============================================================================

# The first macro's first read data bit stands for the 256-bit buses.
set probe ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set probe [[$iterm getNet] getName]
            break
        }
    }
    if {$probe ne ""} break
}

foreach {label rules} [list kit $platform/rcx_patterns.rules updated $::env(FLOW_KIT_RULES)] {
    report_updated $build_dir/reports/kit_eco/base_$label $rules
    sta::with_output_to_variable text { report_net -digits 3 $probe }
    set channel [open $build_dir/reports/kit_eco/base_$label/probe_net.txt w]
    puts $channel $text
    close $channel
    puts "kit_eco: net $probe on $label rules"
    puts $text
}

# =============================================================================
# Input with the least slack of each banned cell
# =============================================================================

set channel [open $build_dir/critical_inputs.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set banned 0
    foreach pattern $kit_banned {
        if {[string match $pattern $master]} { set banned 1 }
    }
    if {!$banned} continue
    set worst ""
    set worst_slack 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst_slack} {
            set worst [[$iterm getMTerm] getName]
            set worst_slack $slack
        }
    }
    if {$worst ne ""} { puts $channel "[$inst getName] $worst $worst_slack" }
}
close $channel
