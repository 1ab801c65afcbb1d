# -----------------------------------------------------------------------------
# views_timing.tcl    Port slack of a top holding the block
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set kind      $::env(TIMING_KIND)
set mode      $::env(TIMING_MODE)
set corner    $::env(TIMING_CORNER)
set views_dir $::env(TIMING_VIEWS)
set out_file  $::env(TIMING_OUT)

proc fail {message} {
    puts "views_timing: FAIL $message"
    exit 1
}

if {$kind ni {view flat}} { fail "kind $kind is neither view nor flat" }
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }

# =============================================================================
# Libraries of this corner
# =============================================================================

array set corner_tag {slow _SS_ typical _TT_ fast _FF_}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $corner_tag($corner)] $lib]
}

# =============================================================================
# Top
# =============================================================================

# The top has one port for each block port, of the same name, wired straight
# to the instance, so the block's port groups name the top's ports too.
set widths {}
set directions {}
set channel [open $views_dir/${design}_pins.txt r]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge order name direction
    if {$edge eq "area"} continue
    set base $name
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    if {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} { dict set widths $base [expr {$bit + 1}] }
    dict set directions $base $direction
}
close $channel
if {![dict size $widths]} { fail "$views_dir/${design}_pins.txt lists no signal pins" }

set top_file [file dirname $out_file]/top_${kind}_${mode}_$corner.v
set channel [open $top_file w]
puts $channel "module views_timing_top ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $base] $range$base;"
}
puts $channel "  $design u_block ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
puts $channel "endmodule"
close $channel

if {$kind eq "view"} {
    set model_file $::env(TIMING_LIB)
    read_lef $views_dir/$design.lef
    read_liberty $model_file
} else {
    read_verilog $views_dir/$design.v
}
read_verilog $top_file
link_design -hier views_timing_top

# =============================================================================
# Parasitics
# =============================================================================

# The top's nets are ideal, but each must still be given as a resistor from
# the top port to the instance pin. Without it the block's port nets are not
# joined to their drivers (STA-3192) and lose their wires, which moved port
# slack by up to 15 ps.
if {$kind eq "flat"} {
    set top_spef [file rootname $top_file].spef
    set channel [open $top_spef w]
    puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"views_timing_top\""
    puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        lassign [expr {[get_property $port direction] eq "input" ? {I O} : {O I}}] outside inside
        puts $channel "*D_NET $name 0\n*CONN\n*P $name $outside\n*I u_block:$name $inside"
        puts $channel "*CAP\n1 $name 0\n*RES\n1 $name u_block:$name 0.001\n*END\n"
    }
    close $channel
    read_spef $top_spef
    read_spef -path u_block $::env(TIMING_SPEF)
}

# =============================================================================
# Clocks
# =============================================================================

array set period {func,core_clk 943.396 func,pcie_clk 1000.0 shift,core_clk 10000.0 shift,pcie_clk 10000.0}
array set setup_uncertainty {func,core_clk 28 func,pcie_clk 30 shift,core_clk 30 shift,pcie_clk 30}

foreach clock {core_clk pcie_clk} {
    create_clock -name $clock -period $period($mode,$clock) [get_ports $clock]
    set_clock_uncertainty -setup $setup_uncertainty($mode,$clock) [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# =============================================================================
# Derates
# =============================================================================

# The block's derate lines are taken from its constraints of this mode, so
# both tops carry the sign-off's derates on every delay. Without -cell_check
# they leave the view's setup and hold checks alone, which already hold them.
set derates 0
set channel [open $views_dir/${design}_$mode.sdc r]
while {[gets $channel line] >= 0} {
    if {[regexp {^(set sram_cells |set_timing_derate )} $line]} {
        eval $line
        if {[string match set_timing_derate* $line]} { incr derates }
    }
}
close $channel
if {$derates != 4} { fail "$derates derate lines in the $mode constraints, not 4" }
if {![llength $sram_cells]} { fail "the derate lines match no macro cell" }

# =============================================================================
# Mean clock arrival
# =============================================================================

# Port budgets count from the mean clock arrival at the block's registers.
# The view has no registers, so the flat session measures the mean and the
# view session of the same mode and corner takes it from that record.
set arrival_file $::env(TIMING_ARRIVALS)
if {$kind eq "flat"} {
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set channel [open $arrival_file w]
    foreach clock {core_clk pcie_clk} {
        set mean($clock) [mean_clock_arrival $clock]
        if {$mean($clock) <= 0} { fail "no mean arrival of $clock in the flat block" }
        puts $channel "$clock $mean($clock)"
    }
    close $channel
} else {
    if {![file exists $arrival_file]} { fail "$arrival_file is missing: the flat session of $mode $corner runs first" }
    set channel [open $arrival_file r]
    while {[gets $channel line] >= 0} { lassign $line clock value; set mean($clock) $value }
    close $channel
}
foreach clock {core_clk pcie_clk} {
    if {![info exists mean($clock)]} { fail "no mean arrival of $clock" }
    puts [format "views_timing: mean arrival of %s %.1f ps" $clock $mean($clock)]
}

# =============================================================================
# Port budgets
# =============================================================================

# An external register clocked at the mean arrival is modelled by adding the
# mean to every input delay and taking it off every output delay.
proc port_budget {clock ports budget} {
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {![llength $inputs] && ![llength $outputs]} { fail "$ports match no port" }
    set mean $::mean($clock)
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max [expr {$mean + $budget}] $inputs
        set_input_delay -clock $clock -min $mean $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max [expr {$budget - $mean}] $outputs
        set_output_delay -clock $clock -min [expr {-$mean}] $outputs
    }
}

set pcie_scan {scan_in[14] scan_in[15] scan_out[14] scan_out[15]}
set core_scan {}
for {set chain 0} {$chain < 14} {incr chain} { lappend core_scan scan_in\[$chain\] scan_out\[$chain\] }

if {$mode eq "func"} {
    port_budget pcie_clk {ingress_*}                       450
    port_budget core_clk {read_desc_*}                     470
    port_budget core_clk {egress_*}                        380
    port_budget core_clk {ack_*}                           380
    port_budget core_clk {completion_*}                    420
    port_budget pcie_clk $pcie_scan [expr {0.4 * $period(func,pcie_clk)}]
    port_budget core_clk $core_scan [expr {0.4 * $period(func,core_clk)}]
} else {
    set shift_budget [expr {0.4 * $period(shift,core_clk)}]
    port_budget pcie_clk [concat {ingress_*} $pcie_scan] $shift_budget
    port_budget core_clk [concat {read_desc_* egress_* ack_* completion_*} $core_scan] $shift_budget
}

# =============================================================================
# Resets and crossings
# =============================================================================

# As in the block's constraints: each reset port is bounded to one core_clk
# period of the mode and has no hold check, and crossings inside the block
# keep their bound.
set_input_delay -clock core_clk $mean(core_clk) [get_ports core_rst_n]
set_input_delay -clock pcie_clk $mean(pcie_clk) [get_ports pcie_rst_n]
set reset_ports [get_ports {core_rst_n pcie_rst_n}]
set_max_delay $period($mode,core_clk) -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

set_max_delay 943.396 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_max_delay 943.396 -ignore_clock_latency -from [get_clocks pcie_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_false_path -hold -from [get_clocks pcie_clk] -to [get_clocks core_clk]

# =============================================================================
# Slack by port
# =============================================================================

# The ports are timed as the sign-off times them, without clear arcs, so the
# view's reset-to-output arcs are disabled here and timed on their own below.
set reset_names {core_rst_n pcie_rst_n}
if {$kind eq "view"} {
    foreach port $reset_names { set_disable_timing -from $port [get_cells u_block] }
}

# A port's slack is the worst over every path through it, so an input gives
# the worst path that it starts. A port without a path is written as none.
set channel [open $out_file w]
puts $channel "# Port slack of views_timing_top, $kind, $mode mode, $corner corner"
puts $channel "# port direction setup_ps hold_ps"
foreach name [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set port [get_ports $name]
    if {$name in {core_clk pcie_clk}} continue
    set figures {}
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        lappend figures [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.2f $slack]}]
    }
    puts $channel [format "%-28s %-6s %10s %10s" $name [get_property $port direction] {*}$figures]
}

# =============================================================================
# Reset to outputs
# =============================================================================

# Reset assertion reaches outputs only through clear pins, which the flat top
# times with the clear arcs enabled and the view through its own arcs. Each
# pair of reset port and output is written as RESET>OUTPUT, setup only, since
# the reset ports have no hold check.
if {$kind eq "view"} {
    foreach port $reset_names { unset_disable_timing -from $port [get_cells u_block] }
} else {
    set sta_preset_clear_arcs_enabled 1
}
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set pairs 0
foreach reset $reset_names {
    set slack_of {}
    foreach end [find_timing_paths -path_delay max -from [get_ports $reset] -to [all_outputs] \
                     -group_path_count 100000 -endpoint_path_count 1] {
        dict set slack_of [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    foreach output $outputs {
        set slack [expr {[dict exists $slack_of $output] ? [format %.2f [dict get $slack_of $output]] : "none"}]
        if {$slack ne "none"} { incr pairs }
        puts $channel [format "%-28s %-6s %10s %10s" $reset>$output path $slack none]
    }
}
close $channel
puts "views_timing: $pairs reset-to-output paths"
puts "views_timing: $kind $mode $corner written to $out_file"
