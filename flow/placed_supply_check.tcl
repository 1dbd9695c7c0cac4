# Supply connections once every cell stands on a row, down to each cell's rails

source [file join [file dirname [info script]] supply_check.tcl]

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# the spare modules, after resizing and detailed placement (flow/spare_cells.tcl)
source [file join [file dirname [info script]] spare_cells.tcl]
spare::check "detailed placement"
