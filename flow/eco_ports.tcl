# Port registers against the mean clock arrival on the routed database
#
# After routing, a gated branch whose port registers are late as a whole is moved by its clock
# gate: the gate's clock pin goes to a point of its parent tree whose arrival, with the new wire at
# 0.4 ps/um, brings the branch's latest port register near 30 ps above the mean, chosen by the hold
# left on the paths that leave the branch (advance_port_gates), and a register whose paths out of
# the branch still lack hold takes its RVT twin (slow_exit_registers). Then single registers move
# between leaves of their own branch, as after the tree.

source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

# Candidate points for a clock input: {net arrival} for each point of its parent tree within
# reach, ahead of the input's own arrival, the arrival counting the new wire at 0.4 ps/um.
proc earlier_points {input reach} {
  set wire_delay 0.4
  set inst [$input getInst]
  set input_arrival [pin_arrival "[$inst getName]/[[$input getMTerm] getName]"]
  set pin_box [$input getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set points {}
  foreach entry [tree_nets [clock_domain_root [$input getNet]]] {
    lassign $entry net inverted
    if {$inverted || $net eq [$input getNet]} continue
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getInst] eq $inst} continue
    lassign [center_of [$driver getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} continue
    set arrival [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {![string is double -strict $arrival]} continue
    set arrival [expr {$arrival + $wire_delay * [ord::dbu_to_microns $distance]}]
    if {$arrival >= $input_arrival} continue
    lappend points [list $net $arrival]
  }
  return $points
}

# Worst hold slack at FF of the paths that leave a gate's registers for registers or ports that the
# gate does not clock. Moving the gate earlier takes about its shift at FF off each of them. "" where
# no such path is timed.
proc register_exit_hold {cell gclk_name} {
  set worst ""
  foreach path [find_timing_paths -from $cell -path_delay min -corner fast -group_path_count 100 \
                  -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set same 0
    if {![catch {get_cells -quiet -of_objects $endpoint} end_cell] && [llength $end_cell] == 1} {
      foreach end_pin [get_pins -quiet -of_objects $end_cell] {
        if {[get_property $end_pin name] eq "CLK" &&
            [get_full_name [get_nets -quiet -of_objects $end_pin]] eq $gclk_name} {
          set same 1
        }
      }
    }
    if {$same} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The registers that a gate clocks, as odb instances
proc gate_registers {gate} {
  set registers {}
  foreach iterm [[[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc exit_hold {gate} {
  set gclk_name [get_full_name [get_nets -of_objects [sta::find_pin "$gate/GCLK"]]]
  set worst ""
  foreach inst [gate_registers $gate] {
    set slack [register_exit_hold [get_cells -of_objects [sta::find_pin "[$inst getName]/CLK"]] $gclk_name]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# A register of a moved branch whose paths out of the branch keep less than the hold margin at FF
# takes its RVT twin, which has the LVT cell's outline and pins and a later clock-to-output, where
# every path through it keeps the floor at SS afterwards. These are port registers, whose rast_
# paths keep at least 60 ps at SS (flow/eco_setup_vt.tcl). Nothing moves and nothing is rerouted.
# In run 28's layout the scan link from rast_record[447] to u_compact.bank_record[818] kept -0.25 ps
# at FF after its gate's move, the only path under zero (a study on the routed layout).
proc slow_exit_registers {gates margin floor} {
  rvt_masters
  set db [ord::get_db]
  set swapped 0
  foreach gate $gates {
    set gclk_name [get_full_name [get_nets -of_objects [sta::find_pin "$gate/GCLK"]]]
    foreach inst [gate_registers $gate] {
      set cell [get_cells -of_objects [sta::find_pin "[$inst getName]/CLK"]]
      set hold [register_exit_hold $cell $gclk_name]
      if {$hold eq "" || $hold >= $margin} continue
      set master [$inst getMaster]
      if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R twin_name]} continue
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} {
        error "eco_ports: no master $twin_name for [$inst getName]"
      }
      $inst swapMaster $twin
      read_sdc $::env(PCU_SDC)
      set setup [cell_setup_slack $inst]
      set after [register_exit_hold $cell $gclk_name]
      if {($setup ne "" && $setup < $floor) || ($after ne "" && $after < $hold)} {
        $inst swapMaster $master
        read_sdc $::env(PCU_SDC)
        puts [format "eco_ports: %s keeps %s, its RVT twin would leave %s ps of setup at SS and %s ps of hold at FF" \
          [$inst getName] [$master getName] $setup $after]
        continue
      }
      incr swapped
      puts [format "eco_ports: %s takes %s, hold at FF on the paths that leave its branch %.1f -> %.1f ps,\
        setup at SS %.1f ps" [$inst getName] $twin_name $hold $after $setup]
    }
  }
  return $swapped
}

# A late branch moves by its gate, onto the point of its parent tree that takes its latest port
# register nearest the target above the mean (30 ps), among the points that bring it inside the window.
# Centring the branch on the mean instead took run 28's gate _145549__clone_3 about 60 ps earlier
# at FF, and the scan link from its register rast_record[447] to u_compact.bank_record[818], which a
# late branch clocks, from 13.7 to -46.8 ps of hold; the repair's six new buffers on that link then
# brought a reroute of 80 nets that did not come clean in five attempts (a study on run 28's routed
# layout). So each point is tried, nearest the target first, and the first that keeps every path
# leaving the branch at least hold_margin at FF is taken. Where none does, the point with the most
# hold left is taken, and the repair after it mends the rest.
proc advance_port_gates {window reach {target 30.0} {hold_margin 5.0} {tries 40}} {
  set block [ord::get_db_block]
  set mean $::port_registers_mean

  # late port registers by the gate above them
  set gates [dict create]
  foreach name [dict keys $::port_registers_set] {
    set arrival [pin_arrival "$name/CLK"]
    if {![string is double -strict $arrival]} continue
    set root [clock_domain_root [[[$block findInst $name] findITerm CLK] getNet]]
    set driver [net_driver $root]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend gates [[$driver getInst] getName] [expr {$arrival - $mean}]
  }

  # Each try estimates the two nets from placement, and putting the pin back leaves them
  # estimated, so the choices are made first, then the extraction is read again and the chosen
  # moves are made on it.
  set choices {}
  dict for {gate offsets} $gates {
    set latest [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    if {$latest <= $window} continue
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set input_arrival [pin_arrival "$gate/CLK"]
    set wanted [expr {$input_arrival - ($latest - $target)}]
    # points that bring the branch inside the window, its earliest register no further ahead of
    # the mean than the window, nearest the target first
    set points {}
    foreach point [earlier_points $clock_pin $reach] {
      lassign $point net arrival
      set shift [expr {$input_arrival - $arrival}]
      if {$latest - $shift > $window || $earliest - $shift < -$window} continue
      lappend points [list $net $arrival [expr {abs($arrival - $wanted)}]]
    }
    set points [lrange [lsort -real -index 2 $points] 0 [expr {$tries - 1}]]
    if {![llength $points]} {
      puts [format "eco_ports: gate %s stays, port registers %.1f to %.1f ps from the mean, no point in reach" \
        $gate $earliest $latest]
      continue
    }
    set old [$clock_pin getNet]
    set hold_before [exit_hold $gate]
    set chosen ""
    set chosen_hold ""
    set tried 0
    foreach point $points {
      lassign $point net arrival
      incr tried
      $clock_pin connect $net
      est::estimate_parasitic_net [get_nets [$old getName]]
      est::estimate_parasitic_net [get_nets [$net getName]]
      set hold [exit_hold $gate]
      $clock_pin connect $old
      if {$hold eq ""} {
        set hold 1e9
      }
      puts [format "eco_ports: gate %s on %s would be %.1f ps earlier, hold at FF on the paths that leave it %.1f ps" \
        $gate [$net getName] [expr {$input_arrival - $arrival}] $hold]
      if {$chosen eq "" || $hold > $chosen_hold} {
        set chosen $point
        set chosen_hold $hold
      }
      if {$hold >= $hold_margin} {
        set chosen $point
        set chosen_hold $hold
        break
      }
    }
    lassign $chosen net arrival
    lappend choices [list $gate $clock_pin $old $net [expr {$input_arrival - $arrival}] $earliest $latest \
      $hold_before $chosen_hold $tried]
  }

  set moved {}
  set ::port_gates_moved {}
  if {[llength $choices]} {
    foreach corner $::corners {
      read_spef -corner $corner $::env(ECO_INPUT_SPEF)
    }
  }
  foreach choice $choices {
    lassign $choice gate clock_pin old net shift earliest latest hold_before chosen_hold tried
    $clock_pin connect $net
    lappend moved [$old getName] [$net getName]
    lappend ::port_gates_moved $gate
    puts [format "eco_ports: gate %s onto %s, port registers %.1f to %.1f ps from the mean, %.1f ps earlier;\
      hold at FF on the paths that leave it %s ps before, %s ps after (%d points tried)" \
      $gate [$net getName] $earliest $latest $shift \
      [expr {$hold_before eq "" ? "-" : [format %.1f $hold_before]}] \
      [expr {$chosen_hold >= 1e9 ? "-" : [format %.1f $chosen_hold]}] $tried]
  }
  foreach name [lsort -unique $moved] {
    est::estimate_parasitic_net [get_nets $name]
  }
  return [lsort -unique $moved]
}

# Late branches of clk, by the buffer or gate that drives their registers: each whose latest
# register is over the limit takes its clock from the point of its parent tree that brings that
# register nearest 5 ps under the limit, and none of its registers more than 40 ps ahead of the
# mean arrival. A buffer left without loads goes, and its input net with it
# counts as changed.
proc advance_late_branches {limit reach} {
  set block [ord::get_db_block]
  set aim [expr {$limit - 5.0}]
  # No register comes earlier than 40 ps before the mean arrival, inside the port window.
  set floor [expr {$::port_registers_mean - 40.0}]
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set pin [sta::find_pin [$clock_pin getName]]
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq ""} continue
    dict lappend branches [[$driver getInst] getName] $arrival
  }

  set moved {}
  set kept 0
  dict for {name arrivals} $branches {
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$latest <= $limit} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|CLKBUF|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      incr kept
      puts [format "eco_late: %s (%s) stays at %.1f ps, a driver that the ECO does not move" $name $master $latest]
      continue
    }
    # Only a net of the buffered tree above the leaves takes the new load: one that drives
    # registers would clock them later, and a stand-in BUFx4f would slow its own branch.
    set input_arrival [pin_arrival "$name/[[$input getMTerm] getName]"]
    set chosen ""
    set chosen_latest ""
    foreach point [earlier_points $input $reach] {
      lassign $point net arrival
      set driver_master [[[[net_driver $net] getInst] getMaster] getName]
      if {![regexp {^BUFx(12|16|24)} $driver_master] || [clocks_registers $net]} continue
      set new_latest [expr {$latest - ($input_arrival - $arrival)}]
      set new_earliest [expr {$earliest - ($input_arrival - $arrival)}]
      if {$new_latest > $limit || $new_earliest < $floor} continue
      if {$chosen eq "" || abs($new_latest - $aim) < abs($chosen_latest - $aim)} {
        set chosen $net
        set chosen_latest $new_latest
      }
    }
    if {$chosen eq ""} {
      incr kept
      puts [format "eco_late: %s stays at %.1f ps, no point of its tree within reach brings it under %.1f ps" \
        $name $latest $limit]
      continue
    }
    set old [$input getNet]
    $input connect $chosen
    lappend moved [$old getName] [$chosen getName]
    puts [format "eco_late: %s onto %s, latest register %.1f ps, %.1f ps estimated" \
      $name [$chosen getName] $latest $chosen_latest]

    # a stand-in buffer left without loads
    set old_driver [net_driver $old]
    if {$old_driver ne "" && [llength [$old getITerms]] == 1 &&
        [regexp {^(BUF|CLKBUF|HB)} [[[$old_driver getInst] getMaster] getName]]} {
      set stand_in [$old_driver getInst]
      set stand_in_input [[$stand_in findITerm A] getNet]
      set old_name [$old getName]
      lappend moved [$stand_in_input getName]
      puts "eco_late: [$stand_in getName] drives nothing now and is removed"
      odb::dbInst_destroy $stand_in
      odb::dbNet_destroy $old
      set moved [lsearch -all -inline -not -exact $moved $old_name]
    }
  }
  puts "eco_late: [expr {[llength [lsort -unique $moved]]}] nets changed, $kept branches over [format %.1f $limit] ps left"
  return [lsort -unique $moved]
}

# port registers of clk, measured
# A branch moves only where its port registers come within 4.4 ps of the 44.4 ps limit. In run 12
# the routed layout had them within 35.8 ps at SS, and a window of 30 ps moved five gates, so that
# the ECO reopened a layout that met the limit.
rebalance_port_registers clk 30.0 [ord::microns_to_dbu 60.0] 10 0
set port_nets [advance_port_gates 40.0 [ord::microns_to_dbu 80.0]]
foreach name $port_nets {
  est::estimate_parasitic_net [get_nets $name]
}
set slowed [slow_exit_registers $::port_gates_moved $::env(ECO_HOLD_MARGIN) 60.0]
puts "eco_ports: [llength $::port_gates_moved] gates moved, $slowed of their registers take RVT twins for hold"
rebalance_port_registers clk 30.0 [ord::microns_to_dbu 60.0] 10 0

# late branches of clk
# The project's clock tree figure bounds the insertion at SS at 355.5 ps over every clk register.
# Run 13's latest registers were 19 free groups behind two stand-in BUFx4f at 356 to 363 ps, so a
# branch over 350 ps is moved, which leaves 5.5 ps for the difference between this estimate and
# extraction. Their nets are not estimated again here: est::estimate_parasitic_net stopped the
# ECO with a segmentation fault in computeAverageCutResistance on them (a study on run 13's layout).
if {$::env(ECO_INSERTION_LIMIT_PS) ne ""} {
  advance_late_branches $::env(ECO_INSERTION_LIMIT_PS) [ord::microns_to_dbu 80.0]
} else {
  puts "eco_late: no insertion limit is set, so no branch is moved"
}
