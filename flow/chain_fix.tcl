# -----------------------------------------------------------------------------
# chain_fix.tcl    Functional ECO of request_chunk on a routed database
# -----------------------------------------------------------------------------

source [file dirname [info script]]/back_end.tcl
source [file dirname [info script]]/chain_fix_common.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build_dir/reports/chain_fix
file mkdir $reports

# The patch's cells, in the LVT flavour, since the new enable is on the
# read stall's path. None is banned by the kit update, so the same cells
# serve both databases.
set inverter_cell INVx2_ASAP7_75t_L
set copy_cell     INVx3_ASAP7_75t_L
set nor4_cell     NOR4xp75_ASAP7_75t_L
set nand2_cell    NAND2x1_ASAP7_75t_L
set aoi21_cell    AOI21x1_ASAP7_75t_L
set hold_cell     HB1xp67_ASAP7_75t_R
set hold_margin   10

set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getLocation]
}

# =============================================================================
# Timing of the data pins before the patch
# =============================================================================

proc data_pin {bit} {
    global block
    return [sta::get_port_pin_error pin "[[fixed_flop $block $bit] getName]/D"]
}

proc data_pin_slacks {label} {
    global block reports
    set channel [open $reports/data_pins_$label.txt w]
    puts $channel [format "%-34s %10s %10s" pin setup_ps hold_ps]
    set worst_setup 1e9
    set worst_hold  1e9
    foreach bit [fixed_bits] {
        set pin   [data_pin $bit]
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold  [expr {min($worst_hold, $hold)}]
        puts $channel [format "%-34s %10.1f %10.1f" "request_chunk\[$bit\]/D" $setup $hold]
    }
    close $channel
    puts [format "chain_fix: %s, data pins of request_chunk: setup %.1f ps, hold %.1f ps" $label $worst_setup $worst_hold]
}

# A trial of the patch alone stops after its netlist is written.
set patch_only [expr {[info exists ::env(FLOW_PATCH_ONLY)] && $::env(FLOW_PATCH_ONLY)}]
proc electrical_misses {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    return [regexp -all {VIOLATED} $text]
}

if {!$patch_only} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    report_back_end $reports/before
    data_pin_slacks before
    set electrical_before [electrical_misses]
}

# =============================================================================
# Cut points
# =============================================================================

# Sources: a signal read from a net, 1 where the net holds its complement.
# Pins to drive again: the pin of the old next-state logic and the signal
# that it carries, old_enable or continue_op, with the same flag.
set sources [dict create]
set redrive {}
set channel [open $::env(FLOW_CUTS)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        source {
            lassign $fields kind signal name inverted
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "chain_fix: net $name of $signal not found" }
            dict set sources $signal,$inverted $net
        }
        redrive {
            lassign $fields kind pin signal inverted
            lassign [split $pin /] inst_name term_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "chain_fix: instance of pin $pin not found" }
            lappend redrive [list [$inst findITerm $term_name] $signal $inverted]
        }
        default { error "chain_fix: unparsed cut line: $line" }
    }
}
close $channel
foreach signal {start_op rd_stall} {
    if {![dict exists $sources $signal,0] && ![dict exists $sources $signal,1]} {
        error "chain_fix: no net for $signal"
    }
}

# =============================================================================
# Patch
# =============================================================================

global_route -start_incremental

set added {}
proc new_cell {master_name inputs output} {
    global block db added
    set name "chain_fix_[llength $added]"
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm $output] connect $net
    lappend added $inst
    return $net
}

# A source in the polarity asked for, through one inverter where only the
# other one was found
proc source_net {signal inverted} {
    global sources inverter_cell
    if {![dict exists $sources $signal,$inverted]} {
        set other [dict get $sources $signal,[expr {1 - $inverted}]]
        dict set sources $signal,$inverted [new_cell $inverter_cell [list A $other] Y]
    }
    return [dict get $sources $signal,$inverted]
}

proc flop_qn {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "chain_fix: flop $name not found" }
    return [[$inst findITerm QN] getNet]
}

# take = request_taken & request_beat == 7, with
# request_taken = request_valid & (request_read | ~rd_stall). The read
# stall comes last, so the flops' part is formed first from their QN
# outputs, and the stall enters the last gate:
#   early    = request_valid & request_beat == 7
#   readable = request_read | ~rd_stall
#   enable_n = ~(start_op | early & readable)
set early [new_cell $nor4_cell [list A [flop_qn {u_egress.request_valid$_SDFF_PP0_}] \
    B [flop_qn {u_egress.request_beat[0]$_DFFE_PP_}] C [flop_qn {u_egress.request_beat[1]$_DFFE_PP_}] \
    D [flop_qn {u_egress.request_beat[2]$_DFFE_PP_}]] Y]
set readable [new_cell $nand2_cell [list A [flop_qn {u_egress.request_read$_DFFE_PP_}] \
    B [source_net rd_stall 0]] Y]

# The old logic keeps its data path. Its enable becomes start_op | take and
# its continue_op becomes ~start_op, so that it loads start_chunk at an
# operation's start, chain_next_chunk as a chunk's last beat is taken, and
# holds otherwise. start_op arrives late, after the read stall, and its net
# is loaded already, so the patch takes its own copy through two inverters
# placed beside the old logic.
set start_copy [new_cell $copy_cell [list A [source_net start_op 1]] Y]
set more_copy  [new_cell $inverter_cell [list A $start_copy] Y]
set enable_n   [new_cell $aoi21_cell [list A1 $early A2 $readable B $start_copy] Y]
set patched [dict create old_enable,1 $enable_n continue_op,1 $start_copy continue_op,0 $more_copy]

set old_nets {}
foreach item $redrive {
    lassign $item iterm signal inverted
    if {![dict exists $patched $signal,$inverted]} {
        dict set patched $signal,$inverted [new_cell $inverter_cell [list A [dict get $patched $signal,[expr {1 - $inverted}]]] Y]
    }
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $patched $signal,$inverted]
}
set old_nets [lsort -unique $old_nets]
puts "chain_fix: [llength $added] cells in the patch, [llength $redrive] pins driven again"

# =============================================================================
# Gates left without load
# =============================================================================

proc without_load {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

# Only the old enable and continue_op logic can lose its last load. It is
# followed back from the nets that lost pins and removed until no cell is
# left without load.
set removed [dict create]
set lost_loads $old_nets
set queue $old_nets
while {[llength $queue] > 0} {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[cone_stop $inst] || ![without_load $inst]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            lappend queue [$pin_net getName]
            lappend lost_loads [$pin_net getName]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
        }
    }
    dict set removed [$inst getName] [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
    }
}
set repair_removed 0
dict for {name master} $removed {
    if {[regexp {^(rebuffer|hold|split|wire)} $name]} { incr repair_removed }
}
puts "chain_fix: [dict size $removed] cells removed, $repair_removed of them repair buffers"

set channel [open $reports/removed.txt w]
dict for {name master} $removed { puts $channel "$name\t$master" }
close $channel
set channel [open $reports/added.txt w]
foreach inst $added { puts $channel "[$inst getName]\t[[$inst getMaster] getName]" }
close $channel

write_db $build_dir/1_patch.odb
if {$patch_only} {
    set fillers {}
    foreach vt {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    write_verilog -remove_cells [concat [list $tap_cell] $fillers] $build_dir/1_patch.v
    exit
}

# =============================================================================
# Placement of the patch
# =============================================================================

# Each new cell starts at the centre of the placed cells that drive or load
# it, in the order of creation, so that a cell fed by another new cell
# follows it.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { error "chain_fix: [$inst getName] has no placed neighbour" }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Only new cells move. Fill is taken out and placed again after routing,
# and every other cell stays locked.
proc place_new {cells} {
    global block
    foreach inst $cells {
        $inst setLocation {*}[pin_centre $inst]
        $inst setPlacementStatus PLACED
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

proc check_start_cells {} {
    global block start_insts
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_insts $name] && [dict get $start_insts $name] ne [$inst getLocation]} {
            if {![string match FILLER* [[$inst getMaster] getName]]} { incr moved }
        }
    }
    if {$moved > 0} { error "chain_fix: $moved start cells moved" }
}

remove_fillers
place_new $added
global_connect
check_start_cells
write_db $build_dir/2_place.odb

# =============================================================================
# Incremental routing
# =============================================================================

# Every net that gained or lost a pin is routed again.
proc route_touched {cells label} {
    global block lost_loads signal_layers clock_layers build_dir reports
    set nets [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach name $lost_loads {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set nets $name $net }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "chain_fix: $label, [dict size $nets] nets routed again"

    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -end_incremental -congestion_report_file $reports/congestion_$label.rpt
    detailed_route -output_drc $reports/drc_$label.rpt \
        -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set violations 0
    if {[file exists $reports/drc_$label.rpt]} {
        set channel [open $reports/drc_$label.rpt]
        set violations [regexp -all {violation type} [read $channel]]
        close $channel
    }
    puts "chain_fix: $label, $violations router violations"
    return [dict keys $nets]
}

set routed [route_touched $added patch]
write_db $build_dir/3_route.odb

# =============================================================================
# Repair of the touched paths
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
data_pin_slacks patched

# Hold on the new short paths at the fast corner: one hold buffer ahead of
# each data pin under the margin.
set hold_buffers {}
global_route -start_incremental
foreach bit [fixed_bits] {
    set pin  [data_pin $bit]
    set hold [get_property $pin slack_min]
    if {$hold < $hold_margin} {
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name chain_fix_hold -net_name chain_fix_hold
        puts [format "chain_fix: request_chunk\[%d\]/D hold %.1f ps, one %s" $bit $hold $hold_cell]
    }
}
set before_count [llength $added]
foreach inst [$block getInsts] {
    if {[string match chain_fix_hold* [$inst getName]]} { lappend hold_buffers $inst }
}
if {[llength $hold_buffers] > 0} {
    place_new $hold_buffers
    check_start_cells
    route_touched $hold_buffers hold
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    global_route -end_incremental
}
puts "chain_fix: [llength $hold_buffers] hold buffers"

# Slew and capacitance: no limit may be broken that was kept before
set electrical_after [electrical_misses]
puts "chain_fix: slew and capacitance misses, $electrical_before before and $electrical_after after"
if {$electrical_after > $electrical_before} { error "chain_fix: the patch breaks a slew or capacitance limit" }

set antenna_count [check_antennas -report_file $reports/antenna.rpt]
puts "chain_fix: $antenna_count antenna violations"
write_db $build_dir/4_repair.odb

# =============================================================================
# Fill and the final database
# =============================================================================

set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_start_cells

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc

report_back_end $reports/after
data_pin_slacks after
puts "chain_fix: [expr {[llength $added] + [llength $hold_buffers]}] cells added, [dict size $removed] removed"
