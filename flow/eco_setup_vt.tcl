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
        if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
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

# power by threshold voltage
# The worst setup slack of the paths through a cell. Every path through a cell passes its output,
# and a register's paths start at its output or end at its data and scan inputs.
proc cell_setup_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ni {D SI}} continue
    set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
    if {![string is double -strict $slack]} continue
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}

# The cells of the block's interface paths: from each geo_ input through its logic to the first
# registers, and from the last registers through their logic to each rast_ output, registers
# included. Their budgets are the cluster's estimate, and the eight copies of the block sit at
# different distances from the rasterizer, so these cells keep LVT and the paths keep the margin
# that they had before any swap (run 19: 103.4 ps on the worst rast_record output at SS, against
# 30.0 ps after the swap of run 24). Run 28's routed layout missed hold at FF by 4.2 ps before any
# swap, with them in LVT as well (a study on that layout), so its 0.9 ps after the swap did not come
# from them. Returns a dictionary of instance names.
proc interface_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set seen [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match geo_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      dict set cells [string map {\\ {}} [$inst getName]] 1
      if {[is_sequential $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match rast_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      dict set cells [string map {\\ {}} [$inst getName]] 1
      if {[is_sequential $master]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cells
}

# The worst setup slack at the corner from the geo_ inputs and to the rast_ outputs, in ps.
proc interface_slack {corner} {
  set result {}
  foreach {direction pattern} {-from geo_* -to rast_*} {
    set ports [get_ports -quiet $pattern]
    set worst ""
    if {[llength $ports]} {
      foreach end [find_timing_paths -corner $corner -path_delay max $direction $ports -group_path_count 1] {
        set worst [get_property $end slack]
      }
    }
    lappend result [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  }
  return $result
}

# An RVT cell takes about 6% less internal power than its LVT twin at TT and has 3 to 4% less input
# capacitance, and it is slower at every corner. Each pass gives every LVT logic cell and register
# whose worst setup slack at the corner is at least the pass's floor its RVT twin and reads the SDC
# again. It then takes back the twin of every cell of the pass whose slack is now under the margin,
# until none is, and the twins of the registers that capture a hold path under the hold margin at
# the hold corner. The cells of every clock's tree keep their threshold voltage. Returns the counts
# by LVT master.
proc power_to_rvt {corner floors margin hold_corner hold_margin} {
  rvt_masters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set interface [interface_cells]
  lassign [interface_slack $corner] from_geo to_rast
  puts "eco_setup_vt: [dict size $interface] cells on the geo_ input and rast_ output paths keep LVT; before the\
    swap those paths have $from_geo and $to_rast ps of setup"

  set tree {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      foreach inst [clock_tree_cells [get_full_name $source]] {
        dict set tree [$inst getName] 1
      }
    }
  }
  set swapped [dict create]
  foreach floor $floors {
    set pass [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $tree [$inst getName]] || [$inst isDoNotTouch]} continue
      if {[string match spare_* [$inst getName]] || [dict exists $interface [string map {\\ {}} [$inst getName]]]} continue
      if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R twin_name]} continue
      if {[string match ICG* [$master getName]]} continue
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} continue
      set worst [cell_setup_slack $inst]
      if {$worst eq "" || $worst < $floor} continue
      dict set pass [string map {\\ {}} [$inst getName]] [list $inst $master $twin]
    }
    if {![dict size $pass]} continue
    if {[get_lib_cells -quiet */[[lindex [dict get $pass [lindex [dict keys $pass] 0]] 2] getName]] eq ""} {
      error "eco_setup_vt: no Liberty view of the RVT twins is loaded"
    }
    dict for {name cell} $pass {
      lassign $cell inst master twin
      if {[master_shapes $twin] ne [master_shapes $master]} {
        error "eco_setup_vt: [$twin getName] differs from [$master getName] in outline, pins or obstructions"
      }
      $inst swapMaster $twin
    }
    read_sdc $::env(PCU_SDC)

    # back off, setup
    set taken_back 0
    for {set round 0} {$round < 20} {incr round} {
      set back {}
      dict for {name cell} $pass {
        set slack [cell_setup_slack [lindex $cell 0]]
        if {$slack ne "" && $slack < $margin} {
          lappend back $name
        }
      }
      if {![llength $back]} break
      foreach name $back {
        lassign [dict get $pass $name] inst master twin
        $inst swapMaster $master
        dict unset pass $name
        incr taken_back
      }
      read_sdc $::env(PCU_SDC)
    }

    # back off, hold at the capturing registers
    set ends [find_timing_paths -corner $hold_corner -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    set endpoints [lmap end $ends {get_full_name [get_property $end endpoint]}]
    foreach pin $endpoints {
      set name [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {[dict exists $pass $name]} {
        lassign [dict get $pass $name] inst master twin
        $inst swapMaster $master
        dict unset pass $name
        incr taken_back
      }
    }
    read_sdc $::env(PCU_SDC)

    dict for {name cell} $pass {
      dict set swapped $name [lindex $cell 1]
    }
    puts [format "eco_setup_vt: floor %s ps, %d cells take RVT, %d taken back, setup %.1f ps, hold %.1f ps" $floor \
      [dict size $pass] $taken_back [worst_slack -corner $corner -max] [worst_slack -corner $hold_corner -min]]
  }
  lassign [interface_slack $corner] from_geo to_rast
  puts "eco_setup_vt: after the swap the geo_ input and rast_ output paths have $from_geo and $to_rast ps of setup"
  set counts [dict create]
  dict for {name master} $swapped {
    dict incr counts [$master getName]
  }
  return $counts
}

# Slew after the swaps
# An RVT twin drives more weakly than its LVT cell. A pin over its slew limit would make
# repair_design buffer it, and a new cell brings a reroute of the nets around it: in run 28's
# layout the swaps left two slew misses, the repair put a buffer on them, and with the moved clock
# gates 69 nets were rerouted, which did not come clean (the ECO of 55d9d57 resumed on that layout).
# So the driver of each pin over its limit takes its LVT cell back where it is RVT, which only the
# swaps above give (the flow before the ECO uses no RVT cell), and the timer is asked again.
# Returns the number of cells taken back.
proc slew_take_back {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set back 0
  for {set round 0} {$round < 5} {incr round} {
    if {[sta::max_slew_violation_count] == 0} {
      break
    }
    with_output_to_variable report {report_check_types -max_slew -violators}
    set drivers [dict create]
    set pins 0
    foreach line [split $report "\n"] {
      if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      incr pins
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
      if {$pin eq "" || $pin eq "NULL"} {
        error "eco_setup_vt: no pin $name, which report_check_types lists over its slew limit"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst_name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]]
        dict set drivers $inst_name 1
      }
    }
    if {$pins == 0} {
      error "eco_setup_vt: the timer counts [sta::max_slew_violation_count] slew misses, and its report lists none"
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [string match spare_* $name]} continue
      if {![regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_L lvt_name]} continue
      set lvt [$db findMaster $lvt_name]
      if {$lvt eq "NULL"} continue
      $inst swapMaster $lvt
      incr swapped
    }
    puts "eco_setup_vt: $pins pins over their slew limit, $swapped of their drivers take their LVT cells back"
    incr back $swapped
    read_sdc $::env(PCU_SDC)
    if {$swapped == 0} {
      break
    }
  }
  return $back
}
