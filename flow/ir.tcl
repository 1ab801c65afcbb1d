# -----------------------------------------------------------------------------
# ir.tcl    Static IR drop estimate of the placed grid
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro power at full rate, in watts
set macro_power {fakeram_256x64 3e-3 fakeram_256x128 5e-3 fakeram7_64x256 5e-3
                 fakeregfile_64x64 2e-3 fakeram7_256x32 2e-3}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}

estimate_parasitics -placement
set_power_activity -global -activity 0.2
report_power

# Every M9 strap is a block pin and a feed point.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
}
