# -----------------------------------------------------------------------------
# synth.tcl    Synthesis of a Rance-RWE level to ASAP7 cells
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl SOURCES.f SDC NETLIST STAGES_DIR REPORT_DIR THREADS TOP

lassign $argv source_list sdc_file netlist stages_dir report_dir threads top

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================

# LVT is read first and gives the flops. RVT sequential cells are read only
# for the clock gates that the RTL instantiates. The macros come last.
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $nldm/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and scan flops, latches and negative-edge flops
# are left to the scan insertion or not used at all.
set_dont_use {DFFHQx4_* SDF* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R}

# SLVT is capped at 35% of the cells. Pricing its leakage at 15% more area
# holds synthesis near a sixth, which leaves room for the layout's repair.
set_layout_estimate -figures {leak_price 0.15}

# =============================================================================
# Design
# =============================================================================

set sources {}
set list_file [open $source_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file

read_rtl -top $top {*}$sources

# Registers stay one for one with the source, in their own polarity, so that
# the register-level sign-off check and the scan swap both find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# =============================================================================
# Synthesis and reports
# =============================================================================

file mkdir $stages_dir $report_dir
synthesize -stages $stages_dir

write_netlist $netlist

report_cell_usage -flat  > $report_dir/cells.rpt
report_design_area       > $report_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $report_dir/timing.rpt
report_wns               > $report_dir/wns.rpt
report_tns               > $report_dir/tns.rpt
