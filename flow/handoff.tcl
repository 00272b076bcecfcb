source flow/settings/common.tcl

set handoff $build/handoff

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $handoff/$design.odb
set_thread_count $threads

# ABSTRACT
# The shapes are written as drawn. Any growth closes the reserved M6 and M7 tracks, which stand
# exactly one spacing clear of the wires on their neighbours, and hides them from the top.
write_abstract_lef -bloat_factor 0 $handoff/$design.lef
