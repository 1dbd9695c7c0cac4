# After the clock tree: memory clocks onto the register tree, port budgets against the tree,
# then timing repair

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# leaf nets of the tree below one net, through buffers and inverter pairs, not through gates
proc leaf_nets {net} {
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    set clocks_registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers && !$inverted} {
      lappend leaves $current
    }
  }
  return $leaves
}

# memory clock pins
# Each goes onto the leaf net nearest to it below the net that it had before the tree, so that
# the memory is clocked with the registers around it.
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set original [$block findNet $net_name]
  if {$original eq "NULL"} {
    error "post_cts: net $net_name of $inst_name/$pin_name is gone"
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set chosen $original
  set nearest ""
  foreach leaf [leaf_nets $original] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    set driver_box [[$driver getInst] getBBox]
    set x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set chosen $leaf
    }
  }
  if {$nearest ne ""} {
    $iterm connect $chosen
    puts "post_cts: $inst_name/$pin_name on [$chosen getName], [ord::dbu_to_microns $nearest] um from the leaf driver"
    continue
  }

  # A net with no tree below it is a memory gate's output. Each memory pin on it gets a buffer of
  # its own beside the pin, since the gate alone drives two macro clock pins far apart too slowly.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "${inst_name}_${pin_name}_buffer"]
  set buffered [odb::dbNet_create $block "${inst_name}_${pin_name}_buffered"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $original
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], $pin_x - [ord::microns_to_dbu 3.0])}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $inst_name/$pin_name on [$original getName] through a buffer of its own"
}

# The SDC measures port delays from the mean clock arrival once the tree is built, so it is
# read again here. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(PCU_SDC)
estimate_parasitics -placement
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
