# Setup and hold repair by threshold voltage, for the routed ECO (flow/eco.tcl)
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
        if {[get_lib_cells -quiet */$twin_name] eq ""} {
          error "eco_setup_vt: no Liberty view of $twin_name is loaded"
        }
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

# Hold repair by threshold voltage
# The logic cells on each path under the hold margin take their RVT twins, which are slower and
# have the LVT cells' outline and pins as well. A cell whose setup slack is under the floor keeps
# LVT.

# The kit's RVT masters, read from the RVT LEF among ADDITIONAL_LEFS when the database has them
# not yet. The ECO and the stages after it run with ASAP7_USE_VT = LVT SLVT RVT.
proc rvt_masters {} {
  set db [ord::get_db]
  if {[$db findMaster BUFx2_ASAP7_75t_R] ne "NULL"} {
    return
  }
  set lefs {}
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      if {[string match *_R_1x_*.lef [file tail $lef]]} {
        lappend lefs $lef
      }
    }
  }
  if {[llength $lefs] != 1} {
    error "eco_setup_vt: [llength $lefs] RVT LEFs among ADDITIONAL_LEFS, where one is needed: run this stage with ASAP7_USE_VT = LVT SLVT RVT"
  }
  read_lef -library [lindex $lefs 0]
  if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    error "eco_setup_vt: [lindex $lefs 0] has no BUFx2_ASAP7_75t_R"
  }
}

# Swaps the LVT logic cells on every path with less hold slack than the margin at the corner,
# and repeats until no path is under it or no cell is left to swap. Returns the counts by LVT
# master. As for setup, a pass reads the pins of every path before it asks for a slack or swaps.
proc hold_paths_to_rvt {corner margin setup_floor passes} {
  rvt_masters
  set db [ord::get_db]
  set counts [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ends [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 \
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
        if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R twin_name]} continue
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < $setup_floor} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} continue
        if {[get_lib_cells -quiet */$twin_name] eq ""} {
          error "eco_setup_vt: no Liberty view of $twin_name is loaded"
        }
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
