# -----------------------------------------------------------------------------
# pick_proof.tcl    Grouped release pick against the flat pick
# -----------------------------------------------------------------------------

yosys -import

# =============================================================================
# Both picks at 96 QPs
# =============================================================================

read_slang --ignore-assertions --top release_pick_flat -G NUM_QP=96 $::env(PICK_FLAT)
read_slang --ignore-assertions --top release_pick -G NUM_QP=96 $::env(PICK_GROUPED)

# Tcl has its own proc, so the pass is called through yosys.
yosys proc
select -assert-any release_pick_flat/w:g_flat.*
select -assert-any release_pick/w:g_grouped.*
opt_clean

# Registers become inputs and their next values outputs, and so do the
# signals that both copies name. The miter then compares every next state and
# output for any register contents, reachable or not.
dffunmap
expose -shared -evert-dff
opt_clean

# =============================================================================
# Miter
# =============================================================================

miter -equiv -flatten -make_outputs release_pick_flat release_pick miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-inputs -show-outputs miter
