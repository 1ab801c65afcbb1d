# -----------------------------------------------------------------------------
# chain_fix_cone.tcl    Fan-in cone of the fixed registers
# -----------------------------------------------------------------------------

# The cone of each register's functional data input is cut at registers,
# clock gates, macros and ports. Every net in it is written with the bits
# whose cone holds it and its depth from the data pin, as the candidates for
# the patch's cut points, and the cone's cells are counted.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/chain_fix_common.tcl

set block [ord::get_db_block]

set net_bits  [dict create]
set net_depth [dict create]
set cone_cells [dict create]

# The cones of egress's request and read pipeline flops, to a depth of six,
# add candidates for the control signals under the tag c.
set roots {}
foreach bit [fixed_bits] {
    lappend roots [list [fixed_flop $block $bit] $bit 1000]
}
foreach inst [$block getInsts] {
    if {[regexp {^u_egress\.(stage_valid|request_valid|held|request_beat)} [$inst getName]]} {
        lappend roots [list $inst c 6]
    }
}

foreach root $roots {
    lassign $root flop bit limit
    set queue [list [list [[$flop findITerm D] getNet] 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        set name [$net getName]
        if {[dict exists $seen $name] || $depth > $limit} continue
        dict set seen $name 1
        dict lappend net_bits $name $bit
        if {![dict exists $net_depth $name] || [dict get $net_depth $name] > $depth} {
            dict set net_depth $name $depth
        }
        set driver [net_driver $net]
        if {$driver eq "" || [cone_stop [$driver getInst]]} continue
        set inst [$driver getInst]
        if {$bit ne "c"} {
            dict set cone_cells [$inst getName] [[$inst getMaster] getName]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [list [$iterm getNet] [expr {$depth + 1}]]
            }
        }
    }
}

set out [open $::env(FLOW_CONE_OUT) w]
puts $out "# net\tdepth\tbits\tdriver\tmaster\tfanout"
foreach name [lsort [dict keys $net_bits]] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    set inst   [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
    set master [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    puts $out "$name\t[dict get $net_depth $name]\t[join [lsort -unique [dict get $net_bits $name]] ,]\t$inst\t$master\t$fanout"
}
close $out

# The cells whose every load lies in the same cones or on a data pin of the
# six flops: the old next-state logic that only request_chunk reads. Its
# inputs are written with the pins that they drive.
set data_pins {}
foreach bit [fixed_bits] {
    lappend data_pins [[fixed_flop $block $bit] findITerm D]
}
set region [dict create]
set grown 1
while {$grown} {
    set grown 0
    dict for {name master} $cone_cells {
        if {[dict exists $region $name]} continue
        set inst [$block findInst $name]
        set only 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} { set only 0 }
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [lsearch -exact $data_pins $load] >= 0} continue
                if {![dict exists $region [[$load getInst] getName]]} { set only 0 }
            }
        }
        if {$only} {
            dict set region $name $master
            set grown 1
        }
    }
}
set inputs [dict create]
dict for {name master} $region {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver ne "" && [dict exists $region [[$driver getInst] getName]]} continue
        dict lappend inputs [$net getName] "$name/[[$iterm getMTerm] getName]"
    }
}
set out [open $::env(FLOW_REGION_OUT) w]
puts $out "# net\tdriver\tpins"
dict for {name pins} $inputs {
    set driver [net_driver [$block findNet $name]]
    set master [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
    puts $out "$name\t$master\t[join $pins { }]"
}
close $out
puts "chain_fix_cone: [dict size $region] cells read by request_chunk alone, [dict size $inputs] nets into them"

set classes [dict create]
dict for {name master} $cone_cells {
    set class logic
    if {[regexp {^(BUF|HB)} $master]} { set class buffer }
    if {[string match rebuffer* $name] || [string match hold* $name] || [string match split* $name]} { set class repair }
    dict incr classes $class
}
puts "chain_fix_cone: [dict size $cone_cells] cells in the cone of request_chunk ([join [lmap {k v} $classes {list $k $v}] {, }]), [dict size $net_bits] nets"
