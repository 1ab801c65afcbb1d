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

# The clock gate outputs are followed forward through buffers and inverters.
# Every register clock pin reached is behind a gate.
set pass_through {^(BUF|HB|INV|CKINV)}
set behind_gate [dict create]
set nets {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    lappend nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
}
set gates [llength $nets]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            if {[regexp $pass_through [get_property $load_cell ref_name]]} {
                lappend next [get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
            } else {
                dict set behind_gate [get_full_name $load] 1
            }
        }
    }
    set nets $next
}

set gated   0
set ungated 0
set ungated_examples {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    if {[regexp {^fake} [get_property $cell ref_name]]} {
        continue
    }
    if {[dict exists $behind_gate [get_full_name $clock_pin]]} {
        incr gated
    } else {
        incr ungated
        if {[llength $ungated_examples] < 5} {
            lappend ungated_examples [get_full_name $cell]
        }
    }
}
puts "GATED_FLOPS $gated [expr {$gated + $ungated}] $gates $ungated_examples"
