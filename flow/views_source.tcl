#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# views_source.tcl    Database and parasitics source of the views
# -----------------------------------------------------------------------------

# Usage: tclsh flow/views_source.tcl DATABASE SIGNOFF RULES OUTPUT
#
# The sign-off run's SPEF is taken only when that run's report names this
# database's DEF with the same sha256. A run on another stage, or a folder
# without its report, gives extraction with RULES instead.

package require json

lassign $argv database signoff rules out_file
if {$out_file eq ""} {
    puts stderr "usage: views_source.tcl DATABASE SIGNOFF RULES OUTPUT"
    exit 2
}

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

# =============================================================================
# Database
# =============================================================================

foreach suffix {odb def v gds} {
    if {![file exists $database/6_final.$suffix]} {
        puts stderr "views: $database/6_final.$suffix is missing, so the views of $database cannot be built"
        exit 1
    }
}
set def_file $database/6_final.def
set def_sha  [sha256 $def_file]

# =============================================================================
# Parasitics
# =============================================================================

set spef_names {SS.spef TT.spef FF.spef}
set report     $signoff/report.json
set reason     ""
set missing    [lmap name $spef_names { expr {[file exists $signoff/parasitics/$name] ? [continue] : $name} }]

if {[llength $missing] == [llength $spef_names]} {
    set reason "$signoff/parasitics holds no SPEF"
} elseif {[llength $missing]} {
    set reason "$signoff/parasitics lacks [join $missing {, }]"
} elseif {![file exists $report]} {
    set reason "$signoff has no report.json to tell which database its SPEF belongs to"
} else {
    set inputs [dict get [json::json2dict [read [set channel [open $report r]]]] inputs]
    close $channel
    set read_defs [lsearch -all -inline -glob [dict keys $inputs] */6_final.def]
    if {![dict exists $inputs $def_file]} {
        set reason "the sign-off run in $signoff read [join $read_defs {, }], not $def_file"
    } elseif {[dict get $inputs $def_file] ne $def_sha} {
        set reason "$def_file has changed since the sign-off run in $signoff read it"
    }
}

if {$reason eq ""} {
    set from    signoff
    set comment "SPEF of the sign-off run in $signoff ([join $spef_names {, }]), which read this DEF"
} elseif {$rules eq ""} {
    puts stderr "views: $reason, and no extraction rules are given for $database"
    exit 1
} elseif {![file exists $rules]} {
    puts stderr "views: $reason, and the extraction rules $rules do not exist"
    exit 1
} else {
    set from    extract
    set comment "extracted in each corner's session with $rules, because $reason"
}

# =============================================================================
# Record
# =============================================================================

file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# Source of the views of $database, written by flow/views_source.tcl"
puts $out [format "%-16s %s" database $database]
foreach suffix {def odb} {
    puts $out [format "%-16s %s" ${suffix}_sha256 [sha256 $database/6_final.$suffix]]
}
puts $out [format "%-16s %s" parasitics $from]
puts $out [format "%-16s %s" signoff_folder $signoff]
puts $out [format "%-16s %s" rules [expr {$rules eq "" ? "none" : $rules}]]
puts $out [format "%-16s %s" note $comment]
close $out
puts "views: parasitics of $database $comment"
