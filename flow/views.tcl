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

# =============================================================================
# Reset ports
# =============================================================================

# The model drops the reset ports' set_max_delay, -ignore_clock_latency and
# all, and writes each port as a plain setup check on its clock pin. That
# check is short by the early clock latency at the synchronisers, so the view
# was optimistic by the insertion delay. The latency is added back to each row
# of the check at that row's clock slew. The largest latency over the
# registers that the port reaches is taken, so the arc can only grow.
proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

proc reset_latency {port clock slew} {
    set edge_pattern [format {\(%s \^\) r ([-0-9.]+):} $clock]
    set latency ""
    set registers 0
    set_input_transition $slew [get_ports $clock]
    foreach end [get_fanout -from [get_ports $port] -endpoints_only] {
        foreach clock_pin [get_pins -of_objects [$end instance] -filter "is_clock"] {
            with_output_to_variable text { report_arrival -digits 4 $clock_pin }
            if {![regexp $edge_pattern $text -> early]} {
                fail "$port: no rising $clock arrival at [get_full_name $clock_pin]"
            }
            if {$latency eq "" || $early > $latency} { set latency $early }
            incr registers
        }
    }
    if {!$registers} { fail "$port reaches no register of $clock" }
    return [list $latency $registers]
}

set reset_ports {core_rst_n pcie_rst_n}

set channel [open $lib_file r]
set lines [split [read $channel] \n]
close $channel

# Row index of each table template, which must be the clock slew
set template ""
foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} continue
    if {$template eq ""} continue
    regexp {variable_1 : (\w+);} $line -> first_variable($template)
    if {[regexp {index_1\("([^"]*)"\)} $line -> values]} { set row_index($template) [split $values ,] }
    if {[string match "*\}*" $line]} { set template "" }
}

set depth 0
set port ""
set rows {}
set patched {}
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("?(\w+)"?\)\s*\{} $line -> name] && $name in $reset_ports} {
        set port $name
        set port_depth $depth
    }
    if {$port ne ""} {
        regexp {related_pin : "(\w+)";} $line -> clock
        if {[regexp {timing_type : (\w+);} $line -> kind] && $kind ni {setup_rising recovery_rising}} {
            fail "$port has a $kind arc, which the reset constraints do not give"
        }
        if {[regexp {(rise|fall)_constraint\((\w+)\)} $line -> -> template]} {
            if {![info exists first_variable($template)] || $first_variable($template) ne "related_pin_transition"} {
                fail "$port: template $template has no clock slew rows"
            }
            set rows {}
            foreach slew $row_index($template) {
                lassign [reset_latency $port $clock $slew] latency registers
                lappend rows $latency
            }
            dict set patched $port [list $kind $clock $registers [lindex $rows 0] [lindex $rows end]]
            set row 0
        }
        if {[llength $rows] && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            if {$row >= [llength $rows]} { fail "$port: more table rows than clock slews" }
            set latency [lindex $rows $row]
            set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $latency}] }] ,]
            set line $head$numbers$tail
            incr row
            if {[string match "*);*" $tail]} {
                if {$row != [llength $rows]} { fail "$port: $row table rows for [llength $rows] clock slews" }
                set rows {}
            }
        }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$port ne "" && $depth <= $port_depth} { set port "" }
    lappend output $line
}

foreach port $reset_ports {
    if {![dict exists $patched $port]} { fail "the model has no check on $port" }
    lassign [dict get $patched $port] kind clock registers first last
    puts [format "views: %s %s on %s raised by %.1f to %.1f ps, %d registers" $port $kind $clock $first $last $registers]
}

set channel [open $lib_file w]
puts -nonewline $channel [join $output \n]
close $channel
