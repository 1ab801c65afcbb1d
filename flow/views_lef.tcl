# -----------------------------------------------------------------------------
# views_lef.tcl    Abstract LEF of the block
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

read_db $::env(FLOW_INPUT_DB)

# Every layer that holds a shape is blocked whole, M8 and M9 included, so the
# top routes around the block and joins its supply pins on M9.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/$design.lef
puts "views: abstract written"
