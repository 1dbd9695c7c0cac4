# After the clock tree: memory clocks onto the register tree, port budgets against the tree,
# then timing repair

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_nets.tcl]

# Port budgets count from the mean clock arrival once the tree is built, so the SDC is read
# again here. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(PCU_SDC)
estimate_parasitics -placement

# mean arrival at the registers of clk
set arrivals {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "post_cts: mean clock arrival %.1f ps over %d registers" $mean_arrival [llength $arrivals]]

# memory clock pins and memory gates
# A memory pin goes onto the leaf net nearest to it below the net that it had before the tree, so
# that the memory is clocked with the registers around it. A memory gate goes onto the point of
# the free tree within 150 um whose arrival is nearest 20 ps ahead of the mean register arrival.
# Its memory is then clocked about 30 ps after the registers that write it, which costs hold
# buffers on the write data, and its enable, set late by rast_ready, keeps most of the cycle. The
# free tree has few registers and may pass far from a memory, so the new wire is counted at
# 0.4 ps/um.
set gate_delay 20.0
set wire_delay 0.4
set reach [ord::microns_to_dbu 150.0]
set memory_leaves {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set original [$block findNet $net_name]
  if {$original eq "NULL"} {
    error "post_cts: net $net_name of $inst_name/$pin_name is gone"
  }
  lassign [center_of $inst] pin_x pin_y
  if {![[$inst getMaster] isBlock]} {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set is_gate [string match ICG* [[$inst getMaster] getName]]
  set chosen ""
  set best ""
  foreach entry [tree_nets $original] {
    lassign $entry net inverted
    if {$inverted} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [center_of [$driver getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$is_gate} {
      if {$distance > $reach} continue
      set arrival [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
      set score [expr {abs($arrival + $wire_delay * [ord::dbu_to_microns $distance] - ($mean_arrival - $gate_delay))}]
    } else {
      if {![clocks_registers $net]} continue
      set score $distance
    }
    if {$best eq "" || $score < $best} {
      set best $score
      set chosen $net
    }
  }
  if {$chosen eq ""} {
    error "post_cts: no point of the tree below $net_name for $inst_name/$pin_name"
  }
  $iterm connect $chosen
  puts [format "post_cts: %s/%s on %s, score %.1f" $inst_name $pin_name [$chosen getName] \
    [expr {$is_gate ? $best : [ord::dbu_to_microns $best]}]]
  if {!$is_gate && $chosen ni $memory_leaves} {
    lappend memory_leaves $chosen
  }
}

# memory leaves
# A memory's clock pin (about 25 fF) and the wire out to it slow the edge at the registers of
# its leaf: in run 08, 11 of them had 65 to 102.5 ps at the typical corner against 60 ps. So
# those registers move behind a buffer of their own at their centre, and the memory keeps the
# leaf driver. The registers are clocked a buffer later; the balancing and repair below take it.
estimate_parasitics -placement
foreach net $memory_leaves {
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend loads [sta::find_pin [$iterm getName]]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
  }
  set count [llength $loads]
  if {$count == 0} {
    error "post_cts: memory leaf [$net getName] has no registers"
  }
  set centre [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
    -location $centre -buffer_name memory_leaf_buf -net_name memory_leaf_net
  puts "post_cts: $count registers of [$net getName] behind a buffer of their own at $centre um"
}

estimate_parasitics -placement
source [file join [file dirname [info script]] port_registers.tcl]
rebalance_port_registers clk 25.0 [ord::microns_to_dbu 60.0] 0
shorten_delay_chains clk 25.0
estimate_parasitics -placement
rebalance_port_registers clk 25.0 [ord::microns_to_dbu 60.0]
estimate_parasitics -placement
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
