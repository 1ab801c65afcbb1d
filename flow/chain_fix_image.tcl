# -----------------------------------------------------------------------------
# chain_fix_image.tcl    Picture of the chain fix's cells and nets
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
read_def $::env(FLOW_DEF)

# The area around the patch's cells, 12 um beyond them on every side
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match chain_fix_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
if {[llength $xs] == 0} { error "chain_fix_image: no cell of the patch in $::env(FLOW_DEF)" }
set margin [expr {12 * [$block getDbUnitsPerMicron]}]
set micron [expr {1.0 / [$block getDbUnitsPerMicron]}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) * $micron}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) * $micron}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) * $micron}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) * $micron}]]

# The patch's cells and the nets on their pins are highlighted over the
# cells, with the other signal wiring and the grid hidden. Highlighting
# needs the layout viewer, so the script runs in its offscreen mode.
select -type Inst -name chain_fix_* -highlight 0
foreach inst [$block getInsts] {
    if {![string match chain_fix_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            select -type Net -name [$net getName] -highlight 1
        }
    }
}
set options {}
foreach {control visible} {
    Nets/Signal                     false
    Nets/Power                      false
    Nets/Ground                     false
    Nets/Clock                      false
    Layers/M8                       false
    Layers/M9                       false
    Layers/V8                       false
    {Instances/Physical/Fill cell}  false
} {
    lappend options -display_option [list $control $visible]
}
save_image -area $area -width 1000 {*}$options $::env(FLOW_IMAGE)
puts "chain_fix_image: [llength $xs] cell edges in $area"
