# What keeping the interface paths in LVT costs: full-load power of a final layout with sign-off's
# activity and extraction, as it is and with every LVT cell of the interface paths
# (interface_cells of flow/eco_setup_vt.tcl) given its RVT twin, at TT
#
#   STUDY_DB=.../6_final.odb STUDY_SPEF=.../signoff/pcu/parasitics/TT.spef \
#     STUDY_ACTIVITY=.../signoff/pcu/activity/activity.tcl openroad -no_init -exit -threads 4 \
#     runs/26-interface-power.tcl
#
# The twin has the LVT cell's outline and pins, so the extraction still holds. The figure is an upper
# bound of what the routed ECO's power swap would have saved on these cells: the swap gives a cell its
# twin only where its setup slack at SS allows, which this study does not judge.

source [file join [file dirname [info script]] study_setup.tcl]
source [file join [file dirname [info script]] .. flow eco_setup_vt.tcl]
study_libraries typical {RVT LVT SLVT}
set parasitics [study_layout $::env(STUDY_DB) [study_env STUDY_SPEF] func]
study_activity $::env(STUDY_ACTIVITY)

proc standard_cell_power {} {
  set total 0.0
  foreach inst [get_cells *] {
    if {[string match fake* [get_property $inst ref_name]]} continue
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage all
    set total [expr {$total + $all}]
  }
  return [expr {$total * 1e3}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set cells [interface_cells]
if {![dict size $cells]} {
  error "interface power: no interface cell found"
}
set before [standard_cell_power]
# interface_cells names the cells without the escapes of their odb names
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set swapped [dict create]
dict for {name unused} $cells {
  if {![dict exists $by_name $name]} {
    error "interface power: no cell $name"
  }
  set inst [dict get $by_name $name]
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [get_lib_cells -quiet */$twin_name] eq ""} continue
  $inst swapMaster $twin
  dict incr swapped [$master getName]
}
set after [standard_cell_power]
set count 0
dict for {master number} $swapped {
  incr count $number
}
puts [format "interface power: %s, parasitics %s" [file tail $::env(STUDY_DB)] $parasitics]
puts [format "interface power: %d interface cells, %d of them LVT with an RVT twin" [dict size $cells] $count]
puts [format "interface power: standard cells %.3f mW as built, %.3f mW with those cells in RVT: %.3f mW for keeping them LVT" \
  $before $after [expr {$before - $after}]]
