# The clk tree's threshold voltage, for the tree stage (flow/post_cts.tcl), the ECO (flow/eco.tcl)
# and its test (tests/cases/eco_vt.tcl)
#
# The tree builder places LVT cells. Once the tree is built, each buffer, inverter and clock gate
# of the clock's tree takes its SLVT twin, and the ECO does the same for any that it adds. In the
# kit's LEF an SLVT cell has the LVT cell's outline, pins and obstructions, and differs only in its
# threshold implant layers, so the swap moves no pin and changes no wire.

# The kit's SLVT masters, read from the SLVT LEF among ADDITIONAL_LEFS when the database has
# them not yet. The stages from the tree on run with ASAP7_USE_VT = LVT SLVT, which puts that
# LEF there.
proc slvt_masters {} {
  set db [ord::get_db]
  if {[$db findMaster BUFx4f_ASAP7_75t_SL] ne "NULL"} {
    return
  }
  set lefs {}
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      if {[string match *_SL_1x_*.lef [file tail $lef]]} {
        lappend lefs $lef
      }
    }
  }
  if {[llength $lefs] != 1} {
    error "eco_vt: [llength $lefs] SLVT LEFs among ADDITIONAL_LEFS, where one is needed: run this stage with ASAP7_USE_VT = LVT SLVT"
  }
  read_lef -library [lindex $lefs 0]
  if {[$db findMaster BUFx4f_ASAP7_75t_SL] eq "NULL"} {
    error "eco_vt: [lindex $lefs 0] has no BUFx4f_ASAP7_75t_SL"
  }
}

proc is_tree_repeater {master_name} {
  regexp {^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7_75t_(SL|L|R)$} $master_name
}

# The buffers, inverters and clock gates reached from a clock port through buffers, inverters
# and the gates' clock pins, as the project's clock tree figure counts them.
proc clock_tree_cells {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_vt: no port $port"
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  set cells {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_repeater $master]} {
        lappend cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend cells $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  # in the order of their names, so that the swap and its log repeat from one session to the next
  set named [dict create]
  foreach inst $cells {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# A master's outline, and the layer and box of each of its pin shapes and of its obstructions
# but the implants
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  # The threshold implants are obstructions in the kit's LEF, and the one layer that differs.
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
      continue
    }
    lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes obstructions [lsort $boxes]
  return $shapes
}

# The leaf level: a cell that drives a register, and a buffer whose one load is such a buffer,
# which stands in for a leaf gate's delay on a free group.
proc drives_register {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc is_leaf_level {inst} {
  if {[drives_register $inst]} {
    return 1
  }
  if {![is_tree_repeater [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  expr {[llength $loads] == 1 && [is_tree_repeater [[[lindex $loads 0] getMaster] getName]] &&
        [drives_register [lindex $loads 0]]}
}

# Gives every LVT cell of the port's tree above its leaf level its SLVT twin and returns the count
# of each master swapped. The leaf level keeps LVT: it holds most of the tree's cells, and an SLVT
# cell takes about a fifth more internal power than its LVT twin. A twin that is missing, or whose
# outline or pins differ, stops the ECO.
proc clock_tree_to_slvt {port} {
  slvt_masters
  set db [ord::get_db]
  set counts [dict create]
  foreach inst [clock_tree_cells $port] {
    # a spare module's clock gate keeps its master (flow/spare_cells.tcl)
    if {[is_leaf_level $inst] || [string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "eco_vt: no SLVT twin $twin_name for [$inst getName]"
    }
    if {![dict exists $counts $name] && [master_shapes $twin] ne [master_shapes $master]} {
      error "eco_vt: $twin_name differs from $name in outline, pins or obstructions"
    }
    $inst swapMaster $twin
    dict incr counts $name
  }
  return $counts
}

proc count_total {counts} {
  set total 0
  dict for {name count} $counts {
    incr total $count
  }
  return $total
}
