# -----------------------------------------------------------------------------
# views.tcl    Timing model and parasitics of one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set corner    $::env(FLOW_CORNER)
set views_dir $::env(FLOW_VIEWS)

# =============================================================================
# Libraries of this corner alone
# =============================================================================

# With a second corner loaded, the fast model takes the slow minimum period,
# and in other flows the slow clock-to-output, which hides hold misses at the
# top. The macro views are typical only and are read unchanged at every
# corner.
array set corner_tag {slow _SS_ typical _TT_ fast _FF_}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $corner_tag($corner)] $lib]
}

read_db $::env(FLOW_INPUT_DB)

# =============================================================================
# Constraints
# =============================================================================

# The SDC has no set_driving_cell. A driving cell on the clock port is counted
# into every arc of the model, and it names the slow library.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# =============================================================================
# Parasitics
# =============================================================================

# The sign-off run's SPEF when it belongs to this database, else extraction
# with the rules given.
if {$::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(FLOW_RULES) -for_timing
    write_spef $views_dir/${design}_$corner.spef
}

# =============================================================================
# Timing model
# =============================================================================

set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "views: $corner model written"

# core_rst_n takes read_desc_ready, ack_ready, egress_valid, egress_first,
# egress_last and completion_valid low through the clear pins of the core
# reset synchroniser, and the timer skips clear arcs by default. With them
# enabled, the port's check also takes in every register behind the
# synchronised reset, which the block's constraints never meant, so a second
# model is written with them and only its reset-to-output arcs are carried
# over.
set sta_preset_clear_arcs_enabled 1
set arcs_file $views_dir/reset_arcs_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $arcs_file
set sta_preset_clear_arcs_enabled 0

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

# =============================================================================
# Port driver delay
# =============================================================================

# The model gives each input its whole net as one pin capacitance, and its
# checks already hold the wire delay from the pin. A driver at the top is
# slower into that lumped load than into the routed net, whose resistance
# shields the far capacitance, so the view's data arrives late and its hold
# was optimistic at inputs with a long wire to the first cell. Each input's
# hold tables are raised by that difference for the specification's port
# driver. The setup tables keep it as pessimism.
set port_driver BUFx4_ASAP7_75t_R
set reset_ports {core_rst_n pcie_rst_n}
set data_inputs [get_ports [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] in [concat scan_en $reset_ports] ? [continue] : $port}
}]]
set_driving_cell -lib_cell $port_driver -pin Y $data_inputs

proc driver_delays {ports} {
    set delays {}
    foreach port $ports {
        foreach edge {rise fall} {
            with_output_to_variable text {
                report_checks -path_delay min -${edge}_from $port -format full -digits 4
            }
            if {[regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^] \S+ \(in\)$} $text -> delay]} {
                dict set delays [get_full_name $port] $edge $delay
            }
        }
    }
    return $delays
}

set routed_delay [driver_delays $data_inputs]

# The delay calculator has no lumped mode here, so each input net is read
# again with its wire capacitance at the pin and 1 mOhm to each load. The
# nets stay so for the rest of the session, which then times only the reset
# ports and the clock tree.
set lumped_spef $views_dir/lumped_$corner.spef
set channel [open $lumped_spef w]
puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$design\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach port $data_inputs {
    set name [get_full_name $port]
    set net [get_nets $name]
    set wire_pf [expr {[sta::Net_wire_capacitance $net [sta::cmd_scene] max] * 1e12}]
    set loads [lmap pin [get_pins -of_objects $net] { string map {/ :} [get_full_name $pin] }]
    puts $channel [format "*D_NET %s %.6g\n*CONN\n*P %s I" $name $wire_pf $name]
    foreach load $loads { puts $channel "*I $load I" }
    puts $channel [format "*CAP\n1 %s %.6g\n*RES" $name $wire_pf]
    set index 0
    foreach load $loads { puts $channel "[incr index] $name $load 0.001" }
    puts $channel "*END\n"
}
close $channel
read_spef $lumped_spef
file delete $lumped_spef
set lumped_delay [driver_delays $data_inputs]

# =============================================================================
# Reset ports
# =============================================================================

# The model drops the reset ports' set_max_delay, -ignore_clock_latency and
# all, and writes each port as a plain setup check on its clock pin. That
# check is short by the early clock latency at the registers, so the view
# was optimistic by the insertion delay. The latency is added back to each row
# of the check at that row's clock slew. The largest latency over the
# registers that the port's edge reaches is taken, so the arc can only grow.
proc reset_latency {port clock edge slew} {
    global clock_pins
    if {![info exists clock_pins($port,$edge)]} {
        set pins {}
        set ends [find_timing_paths -path_delay max -${edge}_from [get_ports $port] \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set endpoint [get_property $end endpoint]
            if {[get_property $endpoint is_port]} continue
            foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock"] {
                dict set pins [get_full_name $pin] 1
            }
        }
        set clock_pins($port,$edge) [dict keys $pins]
    }
    set edge_pattern [format {\(%s \^\) r ([-0-9.]+):} $clock]
    set latency ""
    set_input_transition $slew [get_ports $clock]
    foreach clock_pin $clock_pins($port,$edge) {
        with_output_to_variable text { report_arrival -digits 4 [get_pins $clock_pin] }
        if {![regexp $edge_pattern $text -> early]} { fail "$port: no rising $clock arrival at $clock_pin" }
        if {$latency eq "" || $early > $latency} { set latency $early }
    }
    if {$latency eq ""} { fail "$port $edge reaches no register of $clock" }
    return [list $latency [llength $clock_pins($port,$edge)]]
}

set channel [open $lib_file r]
set lines [split [read $channel] \n]
close $channel

# =============================================================================
# Reset-to-output arcs
# =============================================================================

# Groups of the second model, with their templates renamed
set channel [open $arcs_file r]
set arc_lines [split [read $channel] \n]
close $channel
file delete $arcs_file

set depth 0
set pin ""
set template ""
set in_timing 0
set reset_groups {}
foreach line $arc_lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
        set template_depth $depth
        set template_lines($template) {}
    }
    regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin
    if {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set in_timing 1
        set timing_depth $depth
        set group {}
    }
    if {$template ne ""} { lappend template_lines($template) $line }
    if {$in_timing} { lappend group $line }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$template ne "" && $depth <= $template_depth} { set template "" }
    if {$in_timing && $depth <= $timing_depth} {
        set in_timing 0
        if {[regexp {related_pin : "(\w+)";} [join $group \n] -> related] && $related in $reset_ports} {
            dict lappend reset_groups $pin [regsub -all {\((template_\w+)\)} [join $group \n] {(reset_\1)}]
        }
    }
}

set reset_templates {}
foreach group [concat {*}[dict values $reset_groups]] {
    foreach {-> name} [regexp -all -inline {\(reset_(template_\w+)\)} $group] {
        if {![info exists template_lines($name)]} { fail "reset arc template $name is missing" }
        dict set reset_templates $name [regsub {\((template_\w+)\)} [join $template_lines($name) \n] {(reset_\1)}]
    }
}

# Row index of each table template, which must be the clock slew
set template ""
foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} continue
    if {$template eq ""} continue
    regexp {variable_1 : (\w+);} $line -> first_variable($template)
    if {[regexp {index_1\("([^"]*)"\)} $line -> values]} { set row_index($template) [split $values ,] }
    if {[string match "*\}*" $line]} { set template "" }
}

# =============================================================================
# Model tables
# =============================================================================

set depth 0
set pin ""
set kind ""
set offsets {}
set patched {}
set raised {}
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
        set pin $name
        set pin_depth $depth
    }
    if {$pin ne ""} {
        regexp {related_pin : "(\w+)";} $line -> related
        if {[regexp {timing_type : (\w+);} $line -> kind]} {
            if {$pin in $reset_ports && $kind ni {setup_rising recovery_rising}} {
                fail "$pin has a $kind arc, which the reset constraints do not give"
            }
        }
        if {[regexp {(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
            set offsets {}
            set patch [expr {$pin in $reset_ports || $kind in {hold_rising hold_falling}}]
            if {$patch && (![info exists first_variable($template)] || $first_variable($template) ne "related_pin_transition")} {
                fail "$pin: template $template has no clock slew rows"
            }
            if {$pin in $reset_ports} {
                foreach slew $row_index($template) {
                    lassign [reset_latency $pin $related $edge $slew] latency registers
                    lappend offsets $latency
                }
                dict set patched $pin $edge [list $kind $related $registers [lindex $offsets 0] [lindex $offsets end]]
            } elseif {$kind in {hold_rising hold_falling}} {
                if {![dict exists $routed_delay $pin $edge] || ![dict exists $lumped_delay $pin $edge]} {
                    fail "$pin has a hold check but no $edge path from the port"
                }
                set raise [expr {max(0.0, [dict get $lumped_delay $pin $edge] - [dict get $routed_delay $pin $edge])}]
                set offsets [lrepeat [llength $row_index($template)] $raise]
                if {![dict exists $raised $pin] || $raise > [dict get $raised $pin]} { dict set raised $pin $raise }
            }
            set row 0
        }
        if {[llength $offsets] && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            if {$row >= [llength $offsets]} { fail "$pin: more table rows than clock slews" }
            set offset [lindex $offsets $row]
            set line $head[join [lmap value [split $numbers ,] { format %.2f [expr {$value + $offset}] }] ,]$tail
            incr row
            if {[string match "*);*" $tail]} {
                if {$row != [llength $offsets]} { fail "$pin: $row table rows for [llength $offsets] clock slews" }
                set offsets {}
            }
        }
    }
    if {[regexp {^\s*cell\s*\(} $line]} { lappend output {*}[dict values $reset_templates] }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
        if {[dict exists $reset_groups $pin]} { lappend output {*}[dict get $reset_groups $pin] }
        set pin ""
    }
    lappend output $line
}

# =============================================================================
# Summary
# =============================================================================

foreach port $reset_ports {
    if {![dict exists $patched $port]} { fail "the model has no check on $port" }
    dict for {edge figures} [dict get $patched $port] {
        lassign $figures kind clock registers first last
        puts [format "views: %s %s %s on %s raised by %.1f to %.1f ps, %d registers" \
            $port $edge $kind $clock $first $last $registers]
    }
}

set reset_outputs {}
dict for {pin groups} $reset_groups {
    foreach group $groups {
        regexp {related_pin : "(\w+)";} $group -> related
        dict set reset_outputs $related $pin 1
    }
}
foreach port $reset_ports {
    set outputs [expr {[dict exists $reset_outputs $port] ? [lsort [dict keys [dict get $reset_outputs $port]]] : "none"}]
    puts "views: $port to outputs through clear arcs: [join $outputs {, }]"
}

set worst_port ""
set worst_raise 0.0
dict for {port raise} $raised {
    if {$raise > $worst_raise} { set worst_port $port; set worst_raise $raise }
}
if {![dict size $raised]} { fail "no input hold table was raised" }
puts [format "views: hold of %d inputs raised for the %s driver, at most %.2f ps (%s)" \
    [dict size $raised] $port_driver $worst_raise $worst_port]

set channel [open $lib_file w]
puts -nonewline $channel [join $output \n]
close $channel
