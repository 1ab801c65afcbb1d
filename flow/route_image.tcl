# -----------------------------------------------------------------------------
# route_image.tcl    Picture of the routed block
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
read_def $::env(FLOW_DEF)

# Cells and macros with the clock nets alone. Signal wiring would cover the
# cells, and the M8 and M9 straps would cover everything.
set options {}
foreach {control visible} {
    Nets/Signal                     false
    Nets/Power                      false
    Nets/Ground                     false
    Nets/Clock                      true
    Layers/M8                       false
    Layers/M9                       false
    Layers/V8                       false
    {Instances/Physical/Fill cell}  false
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 1600 {*}$options $::env(FLOW_IMAGE)
