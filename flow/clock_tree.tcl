# Clock tree preparation: coarse gates at the root, memory clock pins off the tree

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# root buffers at the clock pins
# The port is driven by a small cell, so a buffer sits at each clock pin. On clk it drives the
# three coarse gates over short wires and a second buffer that feeds the rest of the tree, so
# that the gates take the clock near the root instead of being balanced against the leaf gates.
set core [$block getCoreArea]
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]
proc pin_site {port} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set inset [ord::microns_to_dbu 1.08]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - 4 * $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - 2 * $inset, ([$box yMin] + [$box yMax]) / 2))}]
  list $x $y
}

proc add_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

set coarse_gates {u_vertex_clock_gate.u_icg u_cull_clock_gate.u_icg u_output_clock_gate.u_icg}
foreach port_name {clk hclk} {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  lassign [pin_site $port] x y
  set root [add_buffer $block $buffer_master ${port_name}_root $port_net $x $y]
  set rest $root
  if {$port_name eq "clk"} {
    set rest [add_buffer $block $buffer_master ${port_name}_tree $root [expr {$x + [ord::microns_to_dbu 2.0]}] $y]
  }
  foreach iterm $loads {
    set target [expr {[[$iterm getInst] getName] in $coarse_gates ? $root : $rest}]
    $iterm disconnect
    $iterm connect $target
  }
  puts "clock_tree: $port_name root buffer at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) drives [llength $loads] loads"
}

# coarse gates beside the clock root
# The three coarse gates sit a few rows inside the core beside the clk root buffer. Each gate's
# enable flop goes next to it, with its own copy of the inverters between flop and gate, so that
# the enable reaches the gate over a short wire.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set root_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set root_y [expr {[$core yMin] + [ord::microns_to_dbu 3.24]}]
set gate_step [ord::microns_to_dbu 6.0]

set offset -1
foreach gate_name $coarse_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock_tree: no coarse gate $gate_name"
  }
  set x [expr {$root_x + $offset * $gate_step}]
  $gate setLocation $x $root_y
  $gate setPlacementStatus PLACED

  # enable path back to its flop
  set path {}
  set net [[$gate findITerm ENA] getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock_tree: enable of $gate_name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      error "clock_tree: enable of $gate_name comes from $master [$inst getName], not a flop"
    }
    set path [linsert $path 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  set flop $inst
  $flop setLocation [expr {$x + [ord::microns_to_dbu 1.5]}] $root_y
  $flop setPlacementStatus PLACED

  # own copy of the path
  set source $net
  set step 0
  foreach cell $path {
    set copy [odb::dbInst_create $block [$cell getMaster] "${gate_name}_enable_cell_$step"]
    set output [odb::dbNet_create $block "${gate_name}_enable_$step"]
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $output
    $copy setLocation [expr {$x + [ord::microns_to_dbu 0.5]}] $root_y
    $copy setPlacementStatus PLACED
    set source $output
    incr step
  }
  set enable [$gate findITerm ENA]
  $enable disconnect
  $enable connect $source
  puts "clock_tree: $gate_name enabled from [$flop getName] through [llength $path] cells"
  incr offset
}

# leaf gates
# Synthesis gives the leaf gates the smallest clock gate, which drives the root buffer of its
# subtree with a slow edge. They are taken two sizes up.
set larger_gate [$db findMaster ICGx3_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $larger_gate
    incr resized
  }
}
puts "clock_tree: $resized leaf gates resized to ICGx3"

# memory gates
# Each record bank gate clocks two macros, one in the north pair and one in the south pair, about
# 100 um apart. The gate is copied so that every macro has a gate of its own beside its clock pin,
# and the macro pin stays on that gate over a short wire. The gates' clock pins are taken off the
# tree here and joined after it is built to the point of the free tree whose arrival suits the
# memory ('post_cts.tcl').
proc macro_loads {gate} {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

proc beside_pin {iterm} {
  set box [$iterm getBBox]
  list [expr {[$box xMin] - [ord::microns_to_dbu 2.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::memory_clock_pins {}
set memory_gates {}
set memory_gate_names {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [llength [macro_loads $inst]]} {
    lappend memory_gates $inst
  }
}
foreach gate $memory_gates {
  set loads [macro_loads $gate]
  set gate_name [$gate getName]
  set copy 0
  foreach iterm [lrange $loads 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] "${gate_name}_copy_$copy"]
    set output [odb::dbNet_create $block "${gate_name}_gated_clock_$copy"]
    $output setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $output
    $iterm disconnect
    $iterm connect $output
    $clone setLocation {*}[beside_pin $iterm]
    $clone setPlacementStatus PLACED
    lappend ::memory_clock_pins [list [$clone getName] CLK [[[$gate findITerm CLK] getNet] getName]]
    lappend memory_gate_names [$clone getName]
    incr copy
  }
  $gate setLocation {*}[beside_pin [lindex $loads 0]]
  set clock [$gate findITerm CLK]
  lappend ::memory_clock_pins [list $gate_name CLK [[$clock getNet] getName]]
  $clock disconnect
  lappend memory_gate_names $gate_name
  puts "clock_tree: memory gate $gate_name beside [[[lindex $loads 0] getInst] getName], $copy copies"
}

# memory clock pins on the free and section clocks
# The tree builder balances macros on a tree of their own, which clocked them well ahead of the
# registers. Their clock pins are disconnected here and hung on the leaf nets of the register
# tree after it is built.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne "" && [[$driver getInst] getName] in $memory_gate_names} continue
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_tree: [llength $::memory_clock_pins] memory and memory gate clock pins taken off the tree"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
