# After the metal-only ECO's test change (tests/cases/metal_eco_change.txt): the layout keeps
# every cell, master and place of the base; every net that the stage did not list as rerouted keeps
# its wiring shape for shape; the new cells are the spare cells that carry their names; and u_and/B
# is on the new flop's output. Inputs (environment): METAL_ECO_WORK with base.odb, eco1.odb and
# eco1.odb.nets, whose list METAL_ECO_NETS may replace (the check's bad input drops a net from it).

source [file join [file dirname [file normalize [info script]]] .. .. flow eco_wires.tcl]
set work $::env(METAL_ECO_WORK)
proc snapshot {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes {}
    foreach shape [wire_shapes [$net getWire]] {
      lappend shapes [lreplace $shape 1 1 [[lindex $shape 1] getName]]
    }
    dict set wires [$net getName] [lsort $shapes]
  }
  list $db $block $cells $wires
}
lassign [snapshot $work/base.odb] - - base_cells base_wires
lassign [snapshot $work/eco1.odb] - block eco_cells eco_wires
set handle [open [expr {[info exists ::env(METAL_ECO_NETS)] ? $::env(METAL_ECO_NETS) : "$work/eco1.odb.nets"}]]
set rerouted [split [string trim [read $handle]] \n]
close $handle
set faults {}
if {$base_cells ne $eco_cells} {
  lappend faults "the cells, masters or places differ"
}
set held 0
dict for {name shapes} $base_wires {
  if {$name in $rerouted} continue
  incr held
  if {![dict exists $eco_wires $name] || [dict get $eco_wires $name] ne $shapes} {
    lappend faults "net $name was not listed as rerouted, but its wiring changed"
  }
}
foreach {cell kind} {eco_nand nand2 eco_q flop} {
  set found ""
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst metal_eco_cell]
    if {$property ne "NULL" && [$property getValue] eq $cell} {
      set found $inst
    }
  }
  if {$found eq "" || ![string match "spare_*_${kind}_*" [$found getName]]} {
    lappend faults "$cell is no spare $kind"
  } elseif {$cell eq "eco_q" && [[[$block findInst u_and] findITerm B] getNet] ne [[$found findITerm QN] getNet]} {
    lappend faults "u_and/B is not on eco_q's output"
  }
}
if {![llength $rerouted] || $held == 0} {
  lappend faults "[llength $rerouted] nets rerouted and $held held: nothing to compare"
}
foreach fault $faults {
  puts "metal_eco_check: FAULT $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "metal_eco_check: [llength $rerouted] nets rerouted, $held nets held with their wiring, cells and places unchanged"
