# Port registers against the mean clock arrival on the routed database
#
# After routing, a gated branch whose port registers are late as a whole is moved by its clock
# gate: the gate's clock pin goes to the point of its parent tree whose arrival, with the new
# wire at 0.4 ps/um, takes the branch's port registers nearest the mean. Then single registers
# move between leaves of their own branch, as after the tree.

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

proc advance_port_gates {window reach} {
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

  set moved {}
  dict for {gate offsets} $gates {
    set latest [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    if {$latest <= $window} continue
    # the shift that centres the branch's port registers on the mean
    set shift [expr {($latest + $earliest) / 2.0}]
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set wanted [expr {[pin_arrival "$gate/CLK"] - $shift}]
    set chosen ""
    set best ""
    foreach point [earlier_points $clock_pin $reach] {
      lassign $point net arrival
      set score [expr {abs($arrival - $wanted)}]
      if {$best eq "" || $score < $best} {
        set best $score
        set chosen $net
      }
    }
    if {$chosen eq "" || $best >= abs($shift) - 5.0} {
      puts [format "eco_ports: gate %s stays, port registers %.1f to %.1f ps from the mean" $gate $earliest $latest]
      continue
    }
    set old [$clock_pin getNet]
    $clock_pin connect $chosen
    lappend moved [$old getName] [$chosen getName]
    puts [format "eco_ports: gate %s onto %s, port registers %.1f to %.1f ps from the mean, %.1f ps off the wanted shift" \
      $gate [$chosen getName] $earliest $latest $best]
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
