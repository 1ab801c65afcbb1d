# -----------------------------------------------------------------------------
# image.tcl    Picture of a saved layout
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
read_def $::env(FLOW_DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $::env(FLOW_IMAGE_LAYERS)}]]
}
save_image -width 1600 {*}$options $::env(FLOW_IMAGE)
