# Setup repair by threshold voltage, for the routed ECO (flow/eco.tcl)
#
# The logic cells on each path under the margin take their SLVT twins, which have the LVT cells'
# outline and pins, so the repair moves no cell and changes no wire, and the extraction that the
# ECO has read still holds. A cell whose hold slack is under the floor keeps LVT, since the twin
# is faster at every corner.

source [file join [file dirname [info script]] eco_vt.tcl]

proc is_sequential {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

# Swaps the LVT logic cells on every path with less setup slack than the margin at the corner,
# and repeats until no path is under it or no cell is left to swap. Returns the counts by LVT
# master. A pass reads the pins of every path before it asks for a slack or swaps a cell, since
# either leaves the timer's path ends stale: reading one after that stopped run 21's ECO with an
# abort.
proc setup_paths_to_slvt {corner margin hold_floor passes} {
  slvt_masters
  set db [ord::get_db]
  set counts [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ends [find_timing_paths -corner $corner -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set paths [lmap end $ends {list [get_property $end endpoint] [[$end path] pins]}]
    set cells [dict create]
    foreach path $paths {
      lassign $path endpoint pins
      foreach pin $pins {
        if {$pin eq $endpoint} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} break
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_sequential $master]} break
        if {![$iterm isOutputSignal] || [dict exists $cells [$inst getName]]} continue
        if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL twin_name]} continue
        set hold [get_property $pin slack_min]
        if {![string is double -strict $hold] || $hold < $hold_floor} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} continue
        dict set cells [$inst getName] [list $inst $master $twin]
      }
    }
    if {![dict size $cells]} {
      break
    }

    dict for {name cell} $cells {
      lassign $cell inst master twin
      if {[master_shapes $twin] ne [master_shapes $master]} {
        error "eco_setup_vt: [$twin getName] differs from [$master getName] in outline, pins or obstructions"
      }
      $inst swapMaster $twin
      dict incr counts [$master getName]
    }
  }
  return $counts
}
