# Power grid: supply connections checked once the grid is built

source [file join [file dirname [info script]] supply_check.tcl]
