# -----------------------------------------------------------------------------
# routed_report.tcl    Stage figures of the routed block on sign-off parasitics
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/back_end.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $::env(FLOW_SPEF_SLOW)
read_spef -corner fast $::env(FLOW_SPEF_FAST)
report_back_end $build_dir/summary
