# -----------------------------------------------------------------------------
# equiv_netlist.tcl    Placed netlist without the scan outputs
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
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_NETLIST_OUT)
