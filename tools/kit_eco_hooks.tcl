# -----------------------------------------------------------------------------
# kit_eco_hooks.tcl    Layout tool commands for the kit ECO
# -----------------------------------------------------------------------------

# laypnr's finish_route clears the M2 end-of-line markers that detailed_route
# leaves beside the moved OAI31xp67 cells, where three more router passes on
# the marked nets changed nothing. check_drc then counts what is left.
proc mend_route {report} {
    finish_route
    drt::check_drc -output_file $report
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}
