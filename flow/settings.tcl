# -----------------------------------------------------------------------------
# settings.tcl    Layout settings of rance_rwe by flow stage
# -----------------------------------------------------------------------------

set design      rance_rwe
set platform    $::env(FLOW_HOME)/platforms/asap7
set build_dir   $::env(FLOW_BUILD)
set threads     8

# =============================================================================
# Libraries
# =============================================================================

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set macro_counts {fakeregfile_64x64 6 fakeram_256x128 1 fakeram_256x64 10 fakeram7_64x256 2 fakeram7_256x32 2}

# Slow corner. Flops and clock gates are LVT. RVT sequential cells are read
# only for the clock gates that the netlist names until they are swapped.
set slow_libs   [list $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                      $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_names { lappend slow_libs $platform/lib/NLDM/$macro.lib }

set dont_use    {DFFHQx4_* SDF* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R ICG*_ASAP7_75t_R}
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_L

# =============================================================================
# Floorplan
# =============================================================================

# Fixed outline, from the frozen netlist at 54% utilization and 2:1. A later
# netlist moves the utilization, never the outline. The ceilings bound the
# utilization at the floorplan and after placement.
set core_width          292.896
set core_height         146.880
set core_margin           2.160
set die_width           297.216
set die_height          151.200
set utilization_ceiling   0.56
set placed_ceiling        0.64

# Channels between macros. Pin channels carry the macro buses and the hold
# buffers on the macro inputs. The FIFO channel also holds its read and
# write logic.
set fifo_channel     20.0
set pin_channel      11.0
set narrow_channel   10.0
set macro_halo       1.08
set tap_distance     25

# Pin layers by edge
set pin_layer(west)  M6
set pin_layer(east)  M6
set pin_layer(north) M5
set pin_layer(south) M5

# The south group (clocks, resets and scan) keeps the places that it has had
# since release 1.0, so that the top's wiring to it stands when a new netlist
# would make the pin placer shift it. Start of the first pin and pitch, in um.
set south_pin_start 104.508
set south_pin_pitch 0.192

# =============================================================================
# Power grid
# =============================================================================

# Layer        width   pitch   offset
set grid_strap(M5) {0.120   5.400   0.300}
set grid_strap(M6) {0.288   5.400   0.513}
set grid_strap(M7) {0.544  10.800   1.000}
set grid_strap(M8) {1.600  10.800   2.000}
set grid_strap(M9) {1.600  10.800   2.000}
set macro_strap_pitch 2.16

# =============================================================================
# Placement
# =============================================================================

set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.62
set slvt_share_limit 0.35

# =============================================================================
# Scan
# =============================================================================

set scan_chains(core_clk) 14
set scan_chains(pcie_clk) 2

# After the clock tree, leaves are taken in rows of about a leaf's size.
set scan_group_band 10.8

# =============================================================================
# Macro groups
# =============================================================================

# Each pattern picks exactly one macro of the group's master, in placement
# order. A ? stands for each bracket of an instance name. The FIFO fills its
# rows from the south, west column first, with the header and byte enables
# at the bottom. The beat buffer pairs the two banks of each slice, from the
# west. The other groups run west to east.
set macro_groups {
    fifo        fakeregfile_64x64   {*g_macro?5?* *g_macro?4?* *g_macro?0?*
                                     *g_macro?1?* *g_macro?2?* *g_macro?3?*}
    protection  fakeram_256x128     {*region_check*}
    beat        fakeram_256x64      {*beat*g_bank?0?*g_macro?0?* *beat*g_bank?1?*g_macro?0?*
                                     *beat*g_bank?0?*g_macro?1?* *beat*g_bank?1?*g_macro?1?*
                                     *beat*g_bank?0?*g_macro?2?* *beat*g_bank?1?*g_macro?2?*
                                     *beat*g_bank?0?*g_macro?3?* *beat*g_bank?1?*g_macro?3?*}
    pending     fakeram_256x64      {*pending*?0?* *pending*?1?*}
    context     fakeram7_64x256     {*copy?0?*context* *copy?1?*context*}
    tags        fakeram7_256x32     {*scoreboard*?0?* *scoreboard*?1?*}
}

# =============================================================================
# Reports
# =============================================================================

# Registers that end the one-cycle release pick
set release_grant_pattern {*release*grant*}

# Flops left off the chains besides those with an asynchronous reset, which
# have no scan twin: the first stage of every synchroniser.
set scan_exclude {*stage1*}
set scan_swap    {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_leaf_fanout 24
set scan_mid_fanout  8

# =============================================================================
# Derivative levels
# =============================================================================

# A derivative's own file overrides the settings above that differ.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
