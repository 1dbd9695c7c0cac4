# Plain SDC of one mode for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The project's SDC picks each clock's reference register from the extracted tree, here at SS and FF
# together, where sign-off picks one at each corner.
set mode $::env(PCU_HANDOFF_MODE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(PCU_SDC)

set written $::env(PCU_HANDOFF_SDC).tmp
write_sdc -no_timestamp -digits 4 $written
set text [read [set file [open $written]]]
close $file
file delete $written

set file [open $::env(PCU_HANDOFF_SDC) w]
puts $file "# pcu, mode $mode, in ps and fF: constraints/pcu.sdc as read on the final layout"
puts -nonewline $file $text
close $file
