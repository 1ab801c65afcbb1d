# -----------------------------------------------------------------------------
# settings_qp96.tcl    Layout settings of the NUM_QP 96 derivative
# -----------------------------------------------------------------------------

set design rance_rwe_qp96

# =============================================================================
# Floorplan
# =============================================================================

# Fixed outline, from the derivative's first netlist on the updated kit at
# 54% utilization and 2:1.
set core_width          327.888
set core_height         164.160
set die_width           332.208
set die_height          168.480

# The south pin group is left to the pin placer.
set south_pin_start     ""

# =============================================================================
# Macro groups
# =============================================================================

set macro_counts {fakeregfile_64x64 6 fakeram_256x128 1 fakeram_256x64 10 fakeram7_64x256 4 fakeram7_256x32 2}

# The context takes two depths of 64 QPs, each a mirrored pair of copies.
set macro_groups {
    fifo        fakeregfile_64x64   {*g_macro?5?* *g_macro?4?* *g_macro?0?*
                                     *g_macro?1?* *g_macro?2?* *g_macro?3?*}
    protection  fakeram_256x128     {*region_check*}
    beat        fakeram_256x64      {*beat*g_bank?0?*g_macro?0?* *beat*g_bank?1?*g_macro?0?*
                                     *beat*g_bank?0?*g_macro?1?* *beat*g_bank?1?*g_macro?1?*
                                     *beat*g_bank?0?*g_macro?2?* *beat*g_bank?1?*g_macro?2?*
                                     *beat*g_bank?0?*g_macro?3?* *beat*g_bank?1?*g_macro?3?*}
    pending     fakeram_256x64      {*pending*?0?* *pending*?1?*}
    context     fakeram7_64x256     {*group?0?*copy?0?*context* *group?0?*copy?1?*context*
                                     *group?1?*copy?0?*context* *group?1?*copy?1?*context*}
    tags        fakeram7_256x32     {*scoreboard*?0?* *scoreboard*?1?*}
}
