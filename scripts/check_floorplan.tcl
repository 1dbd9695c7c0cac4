# Floorplan targets held against a floorplanned or placed database and the flow's settings

source [file join [file dirname [info script]] .. flow plan.tcl]

# targets of the specification
set target_utilization 0.46
set utilization_tolerance 0.01
# Taps, port buffers and placement repair may add this much before the clock tree.
set placement_growth 0.08
set target_aspect 1.25
# the outline frozen at RTL freeze, in um
set frozen_width 186.966
set frozen_height 233.168
set outline_tolerance 0.001
set aspect_tolerance 0.01
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set pin_sides {
  geo_     west
  rast_    east
  ahb_     north
  hclk     north
  hresetn  north
  clk      south
  rst_n    south
  scan_    south
}
set macro_faces {west east north west south west}

read_db $::env(PCU_CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set faults {}
puts "Floorplan check of $::env(PCU_CHECK_DB)"

# flow settings
foreach {name value} [list MAX_ROUTING_LAYER M7] {
  if {![info exists ::env($name)] || $::env($name) ne $value} {
    lappend faults "setting $name is [expr {[info exists ::env($name)] ? $::env($name) : "unset"}], the target is $value"
  }
}
if {[info exists ::env(CORE_UTILIZATION)] && abs($::env(CORE_UTILIZATION) / 100.0 - $target_utilization) > 1e-6} {
  lappend faults "setting CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target is [expr {100 * $target_utilization}]"
}
if {[lsearch $signal_layers $::env(MIN_ROUTING_LAYER)] < 0} {
  lappend faults "setting MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), outside the signal layers"
}

# outline
lassign [plan_die] die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set aspect [expr {$height / $width}]
puts [format "outline %.3f x %.3f um, aspect %.4f" $width $height $aspect]
if {abs($width - $frozen_width) > $outline_tolerance || abs($height - $frozen_height) > $outline_tolerance} {
  lappend faults [format "outline %.3f x %.3f um, the frozen outline is %.3f x %.3f um" \
    $width $height $frozen_width $frozen_height]
}
if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
  lappend faults [format "outline aspect %.4f, the target is %.2f with the long edges west and east" $aspect $target_aspect]
}

# utilization, standard cells and macros over the core
lassign [plan_core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[plan_microns [$master getWidth]] * [plan_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
set placed [expr {$placed_cells > [llength $cells] / 2}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.4f: cells %.1f um2, macros %.1f um2, core %.1f um2, %s" \
  $utilization $cell_area $macro_area $core_area [expr {$placed ? "placed" : "floorplan"}]]
if {$placed} {
  if {$utilization > $target_utilization + $placement_growth} {
    lappend faults [format "utilization %.3f after placement exceeds the target %.2f by more than %.2f" \
      $utilization $target_utilization $placement_growth]
  }
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend faults [format "utilization %.3f at the floorplan, the target is %.2f" $utilization $target_utilization]
}

# macros: place, orientation, keep-outs between them
set faults [concat $faults [plan_macro_faults]]

# macros: the side their pins face
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set role [plan_role $inst]
  if {$role eq ""} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set face [expr {$sum / $count < $centre ? "west" : "east"}]
  set column [lindex [dict get $::plan_roles $role] 2]
  if {$face ne [dict get $macro_faces $column]} {
    lappend faults "macro [$inst getName] faces $face, the $column column must face [dict get $macro_faces $column]"
  }
}

# keep-outs: no row and no placed cell within a macro's halo
set halo [ord::microns_to_dbu $::plan_halo]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      incr rows
    }
  }
  if {$rows} {
    lappend faults "$rows rows reach into the keep-out of [$inst getName]"
  }
  set intruders {}
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    set area [$cell getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      lappend intruders [$cell getName]
    }
  }
  if {[llength $intruders]} {
    lappend faults "[llength $intruders] cells stand in the keep-out of [$inst getName], first [lrange $intruders 0 4]"
  }
}

# pins: side by prefix, layers
set tolerance [ord::microns_to_dbu 0.001]
set die [$block getDieArea]
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend faults "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        if {$layer ni $supply_layers} {
          lappend faults "supply pin $name on $layer, outside [join $supply_layers { and }]"
        }
        continue
      }
      incr signal_pins
      if {$layer ni $signal_layers} {
        lappend faults "pin $name on $layer, outside the signal layers"
      }
      set side ""
      if {abs([$shape xMin] - [$die xMin]) <= $tolerance} { set side west }
      if {abs([$shape xMax] - [$die xMax]) <= $tolerance} { set side east }
      if {abs([$shape yMax] - [$die yMax]) <= $tolerance} { set side north }
      if {abs([$shape yMin] - [$die yMin]) <= $tolerance} { set side south }
      set wanted ""
      foreach {prefix edge} $pin_sides {
        if {$name eq $prefix || ([string index $prefix end] eq "_" && [string match "${prefix}*" $name])} {
          set wanted $edge
          break
        }
      }
      if {$wanted eq ""} {
        lappend faults "pin $name has no side in the floorplan"
      } elseif {$side ne $wanted} {
        lappend faults "pin $name is on the [expr {$side eq "" ? "inside" : "$side edge"}], its prefix belongs $wanted"
      }
    }
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend faults "supply $net has no pins"
  }
}
puts "$signal_pins signal pins and [llength $macros] macros checked"

# routing layers of the signal wires so far
set top [[$tech findLayer M7] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  lappend faults "$high_wires signal wire shapes lie above M7"
}

# scan chains
# Each chain is traced back from its scan output, through buffers and inverters, from flop to flop
# over the scan inputs, to its scan input. Every scan flop must lie on exactly one chain, and a
# chain must keep to one clock domain.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master"
    }
  }
  return "too deep"
}

if {[info exists ::env(PCU_CHECK_SCAN)] && $::env(PCU_CHECK_SCAN)} {
  # The spare modules' flops (flow/spare_cells.tcl) stand on no chain.
  set scan_flops 0
  set spare_flops 0
  foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[string match spare_* [$inst getName]]} {
        incr spare_flops
      } else {
        incr scan_flops
      }
    }
  }
  set on_chain [dict create]
  for {set index 0} {$index < 8} {incr index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_out eq "NULL" || $scan_in eq "NULL"} {
      lappend faults "scan chain $index: no scan port"
      continue
    }
    set net [$scan_out getNet]
    set members {}
    set domains {}
    set reached 0
    while {[llength $members] <= $scan_flops} {
      if {$net eq [$scan_in getNet]} {
        set reached 1
        break
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        lappend faults "scan chain $index: net [$net getName] has no driver"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [string match spare_* [$inst getName]]} {
        lappend faults "scan chain $index: reaches the spare flop [$inst getName]"
        break
      } elseif {[string match SDF* $master]} {
        lappend members [$inst getName]
        lappend domains [clock_port [[$inst findITerm CLK] getNet]]
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        lappend faults "scan chain $index: reaches $master [$inst getName], not a scan flop or buffer"
        break
      }
      if {$net eq "NULL"} {
        lappend faults "scan chain $index: [$inst getName] has an open input"
        break
      }
    }
    if {!$reached} {
      lappend faults "scan chain $index: scan_in\[$index\] not reached"
      continue
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk hclk}} {
      lappend faults "scan chain $index: clock domains {$domains}"
    }
    foreach name $members {
      if {[dict exists $on_chain $name]} {
        lappend faults "scan chain $index: $name is also on chain [dict get $on_chain $name]"
      }
      dict set on_chain $name $index
    }
    puts "scan chain $index: [llength $members] flops on $domains"
  }
  set missing [expr {$scan_flops - [dict size $on_chain]}]
  if {$missing} {
    lappend faults "scan chains: $missing of $scan_flops scan flops are on no chain"
  }
  puts "scan chains: $spare_flops spare flops on no chain"
} else {
  puts "scan chains: not checked, PCU_CHECK_SCAN is not set"
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  puts "Floorplan check failed: [llength $faults] faults"
  exit 1
}
puts "Floorplan check passed"
