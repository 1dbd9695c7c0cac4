# After a stage that could touch the spare cells: stops if one was resized, moved, swapped, removed or
# reconnected (flow/spare_cells.tcl)

source [file join [file dirname [info script]] spare_cells.tcl]
spare::check "after [expr {[info exists ::env(PCU_SPARE_STAGE)] ? $::env(PCU_SPARE_STAGE) : {this stage}}]"
