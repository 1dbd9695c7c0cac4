# Walks over the clock tree's nets, shared by the stages after the tree

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets of the tree below one net with the depth of inversion, through buffers and inverters
proc tree_nets {net} {
  set nets {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lappend nets $entry
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CLKBUF|HB|INV)} $master]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      }
    }
  }
  return $nets
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "" && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
