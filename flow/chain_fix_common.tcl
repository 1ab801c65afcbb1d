# -----------------------------------------------------------------------------
# chain_fix_common.tcl    Names and queries shared by the chain fix stages
# -----------------------------------------------------------------------------

# The six flops of egress's request_chunk, by bit
proc fixed_bits {} { return {0 1 2 3 4 5} }

proc fixed_flop {block bit} {
    set inst [$block findInst "u_egress.request_chunk\[$bit\]\$_DFFE_PP_"]
    if {$inst eq "NULL"} { error "chain_fix: flop of request_chunk\[$bit\] not found" }
    return $inst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Registers, clock gates and macros end a cone.
proc cone_stop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} { return 1 }
    }
    return 0
}
