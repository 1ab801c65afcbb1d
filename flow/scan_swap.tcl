# -----------------------------------------------------------------------------
# scan_swap.tcl    Plain flops replaced by scan flops
# -----------------------------------------------------------------------------

# The scan flop has pins the plain flop lacks, so each flop is rebuilt under
# its own name with its nets. SI stays open until the chains are stitched,
# and SE is tied to scan_en.
set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]
set swapped  0
set skipped  0

foreach {plain scan} $scan_swap { set scan_master($plain) [$db findMaster $scan] }

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_master($master)]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} { incr skipped; continue }

    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master($master) $name]
    foreach pin {CLK D QN} { [$flop findITerm $pin] connect [dict get $nets $pin] }
    [$flop findITerm SE] connect $scan_net
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops, $skipped synchroniser stages kept plain"
