# -----------------------------------------------------------------------------
# setup.tcl    Libraries, design and constraints for a layout stage
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

foreach lib $slow_libs { read_liberty $lib }

# Design: the netlist before the floorplan, then the database of the stage before
if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design
} else {
    read_db $::env(FLOW_INPUT_DB)
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# Clock nets run on the upper layers, as the tree will be routed.
set_wire_rc -clock -layer M5
