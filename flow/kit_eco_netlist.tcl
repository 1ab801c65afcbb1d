# -----------------------------------------------------------------------------
# kit_eco_netlist.tcl    ECO netlist without scan outputs and fill
# -----------------------------------------------------------------------------

# The reference has no scan chains, so the chain outputs leave the netlist
# that the equivalence check compares. scan_in stays, and scan_en is held low
# by the check.
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $::env(FLOW_NETLIST_OUT)
