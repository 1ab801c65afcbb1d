# -----------------------------------------------------------------------------
# clock_gating.tcl    Share of flops behind clock gates
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   $::env(CHECK_MACROS)

# =============================================================================
# Design
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

set design $::env(CHECK_DESIGN)
if {[string match *.def $design]} {
    read_def $design
} else {
    read_verilog $design
    link_design $::env(CHECK_TOP)
}
read_sdc $::env(CHECK_SDC)

# =============================================================================
# Gated flops
# =============================================================================

# Each clock gate's output is followed forward through buffers and
# inverters. Every register clock pin reached is behind that gate.
set pass_through {^(BUF|HB|INV|CKINV)}
set behind_gate [dict create]
set gate_cells [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gates [llength $gate_cells]
foreach gate $gate_cells {
    set gate_name [get_full_name $gate]
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                if {[regexp $pass_through [get_property $load_cell ref_name]]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
                } else {
                    dict set behind_gate [get_full_name $load] $gate_name
                }
            }
        }
        set nets $next
    }
}

set gated   0
set ungated 0
set ungated_examples {}
set flops_of_gate [dict create]
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    if {[regexp {^fake} [get_property $cell ref_name]]} {
        continue
    }
    set pin_name [get_full_name $clock_pin]
    if {[dict exists $behind_gate $pin_name]} {
        incr gated
        dict incr flops_of_gate [dict get $behind_gate $pin_name]
    } else {
        incr ungated
        if {[llength $ungated_examples] < 5} {
            lappend ungated_examples [get_full_name $cell]
        }
    }
}

# Flops of each gate, for the idle check
set table [open $::env(CHECK_GATE_TABLE) w]
puts $table "flops [expr {$gated + $ungated}]"
foreach gate $gate_cells {
    set gate_name [get_full_name $gate]
    puts $table "[string map {\\ {}} $gate_name] [expr {[dict exists $flops_of_gate $gate_name] ? [dict get $flops_of_gate $gate_name] : 0}]"
}
close $table
puts "GATED_FLOPS $gated [expr {$gated + $ungated}] $gates $ungated_examples"
