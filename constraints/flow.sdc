# -----------------------------------------------------------------------------
# flow.sdc    Layout constraints of rance_rwe, scan enable free
# -----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

source [file dirname [info script]]/func.sdc

# =============================================================================
# Scan enable
# =============================================================================

# Both sign-off modes hold scan_en constant, which hides its buffer tree from
# slew repair and the chain paths from hold repair. Placement, clock tree and
# routing see it as an unclocked signal instead, so its tree is buffered for
# the Liberty slew limit and every scan input gets a hold check.
unset_case_analysis [get_ports scan_en]

# The scan ports keep the functional delays above. Their minimum of 0 ps is
# also that of the shift mode, so hold on the chains is repaired for both.
