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

# coarse gates beside the clock port
# The three coarse gates sit a few rows inside the core above the clk pin. Each gate's enable flop
# goes next to it, with its own copy of the inverters between flop and gate, so that the enable
# launches on a clock taken near the root and reaches the gate over a short wire.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set core [$block getCoreArea]
set root_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set root_y [expr {[$core yMin] + [ord::microns_to_dbu 2.16]}]
set gate_step [ord::microns_to_dbu 6.0]

set offset -1
foreach gate_name {u_vertex_clock_gate.u_icg u_cull_clock_gate.u_icg u_output_clock_gate.u_icg} {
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
    set copy [odb::dbInst_create $block [$cell getMaster] "${gate_name}_enable_$step"]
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

# memory clock pins
# The tree builder balances macros on a tree of their own, which clocked them well ahead of the
# registers. Their clock pins are disconnected here and hung on the leaf nets of the register
# tree after it is built.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_tree: [llength $::memory_clock_pins] memory clock pins taken off the tree"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
