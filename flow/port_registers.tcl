# Port registers onto leaves of their own clock domain near the mean arrival
#
# Port budgets count from the mean arrival at the registers of the clock, and every register on a
# port path must lie within 5% of the period of that mean. The builder balances the free tree
# against the gated trees only coarsely, so a register outside the window moves to another leaf
# below the same gate (or on the free tree) whose arrival, with its new wire at 0.4 ps/um, is
# nearest the mean. Leaves further than the reach are not used, and neither are leaves that
# already drive as many registers as the tree builder gives a leaf.

proc clock_domain_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CLKBUF|HB)} $master]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# The late rise arrival at a pin, or "" where the clock does not reach it: a spare module's flops,
# behind a clock gate whose enable is tied low, read -inf (flow/spare_cells.tcl).
proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

proc register_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc rebalance_port_registers {clock_name window reach limit {apply 1}} {
  set block [ord::get_db_block]
  set wire_delay 0.4

  # mean over the registers of this clock
  set registers {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
    lappend registers [sta::sta_to_db_inst $cell]
  }
  set total 0.0
  set count 0
  foreach inst $registers {
    set arrival [pin_arrival "[$inst getName]/CLK"]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "port_registers: no registers of $clock_name"
  }
  set mean [expr {$total / $count}]

  # registers on port paths
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|hclk|rst_n|hresetn|scan_.*)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  # OpenSTA has aborted here with several threads searching from the ports.
  set_thread_count 1
  set port_registers [dict create]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$iterm ne "NULL"} {
      dict set port_registers [[$iterm getInst] getName] 1
    }
  }
  foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100] {
    set iterm [sta::sta_to_db_pin [get_property $path_end startpoint]]
    if {$iterm ne "NULL"} {
      dict set port_registers [[$iterm getInst] getName] 1
    }
  }

  set moved 0
  set stuck 0
  foreach inst $registers {
    set name [$inst getName]
    if {![dict exists $port_registers $name]} continue
    set arrival [pin_arrival "$name/CLK"]
    if {![string is double -strict $arrival] || abs($arrival - $mean) <= $window} continue

    set iterm [$inst findITerm CLK]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set chosen ""
    set best ""
    foreach entry [tree_nets [clock_domain_root [$iterm getNet]]] {
      lassign $entry net inverted
      if {$inverted || ![clocks_registers $net] || [register_count $net] >= $limit} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      lassign [center_of [$driver getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $reach} continue
      set leaf_arrival [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {![string is double -strict $leaf_arrival]} continue
      set score [expr {abs($leaf_arrival + $wire_delay * [ord::dbu_to_microns $distance] - $mean)}]
      if {$best eq "" || $score < $best} {
        set best $score
        set chosen $net
      }
    }
    if {$chosen eq "" || $best >= abs($arrival - $mean) - 5.0} {
      incr stuck
      puts [format "port_registers: %s stays at %.1f ps (mean %.1f)" $name $arrival $mean]
      continue
    }
    if {$apply} {
      $iterm connect $chosen
    }
    incr moved
    puts [format "port_registers: %s from %.1f ps onto %s, expected within %.1f ps of the mean" \
      $name $arrival [$chosen getName] $best]
  }
  set_thread_count $::env(NUM_CORES)
  set ::port_registers_mean $mean
  set ::port_registers_set $port_registers
  puts [format "port_registers: %s mean %.1f ps, %d port registers" $clock_name $mean [dict size $port_registers]]
  puts [format "port_registers: %s mean %.1f ps, %d registers moved, %d left outside %.0f ps" \
    $clock_name $mean $moved $stuck $window]
}
