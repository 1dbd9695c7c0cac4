# Setup and hold repair by threshold voltage, for the routed ECO (flow/eco.tcl)
#
# The logic cells on each path under a setup margin take their faster SLVT twins, and those on
# each path under a hold margin their slower RVT twins. A twin has the LVT cell's outline and
# pins, so the repair moves no cell and changes no wire, and the extraction that the ECO has read
# still holds. A cell whose slack on the other side is under its floor keeps LVT, since the twin
# is faster or slower at every corner.

source [file join [file dirname [info script]] eco_vt.tcl]

proc is_sequential {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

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

# Swaps the LVT logic cells on every path with less slack than the margin at the corner, setup
# paths to their SLVT twins and hold paths to their RVT twins, and repeats until no path is under
# the margin or no cell is left to swap. Returns the counts by LVT master. A pass reads the pins of
# every path before it asks for a slack or swaps a cell, since either leaves the timer's path ends
# stale: reading one after that stopped run 21's ECO with an abort.
proc paths_to_twins {check corner margin floor passes} {
  if {$check eq "setup"} {
    slvt_masters
    lassign {max _ASAP7_75t_SL slack_min} path_delay suffix other_slack
  } else {
    rvt_masters
    lassign {min _ASAP7_75t_R slack_max} path_delay suffix other_slack
  }
  set db [ord::get_db]
  set counts [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ends [find_timing_paths -corner $corner -path_delay $path_delay -group_path_count 100000 \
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
        if {![regsub {_ASAP7_75t_L$} [$master getName] $suffix twin_name]} continue
        set slack [get_property $pin $other_slack]
        if {![string is double -strict $slack] || $slack < $floor} continue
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
