# Free regions' second stand-in buffer, by the port registers below it
#
# A free region that drives leaf gates (the output registers' gates, enabled by rast_ready) has a
# second BUFx4f ahead of its BUFx12, which run 11 added when those gates took the clock 60 ps ahead
# of the mean. With leaf gates of up to twenty registers on ICGx5 and the regions along the east
# edge up to 20 um of wire from their taps, run 34's tree stage read them 17 to 29 ps after the
# mean instead, and run 28's routed layout 47 to 62 ps, against the 44.4 ps window. So a region
# whose latest port register reads more than $limit ps after the mean loses its second buffer
# (15.5 ps at SS in run 34's tree), and the repair after this mends the hold that it costs.
# Needs ::port_registers_mean and ::port_registers_set (rebalance_port_registers).

proc region_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend registers [$inst getName]
    } elseif {[regexp {^(ICG|BUF)} $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend registers {*}[region_registers $output]
      }
    }
  }
  return $registers
}

proc bypass_late_free_regions {limit} {
  set block [ord::get_db_block]
  set bypassed 0
  foreach second [$block getInsts] {
    if {![regexp {^(clk_free_region_\d+)_second$} [$second getName]]} continue
    set region [$block findInst [string range [$second getName] 0 end-7]]
    set latest ""
    set earliest ""
    foreach name [region_registers [[$region findITerm Y] getNet]] {
      if {![dict exists $::port_registers_set $name]} continue
      set arrival [pin_arrival "$name/CLK"]
      if {![string is double -strict $arrival]} continue
      set offset [expr {$arrival - $::port_registers_mean}]
      if {$latest eq "" || $offset > $latest} { set latest $offset }
      if {$earliest eq "" || $offset < $earliest} { set earliest $offset }
    }
    if {$latest eq "" || $latest <= $limit} continue
    set input [[$second findITerm A] getNet]
    set output [[$second findITerm Y] getNet]
    [$region findITerm A] connect $input
    odb::dbInst_destroy $second
    odb::dbNet_destroy $output
    incr bypassed
    puts [format "free_regions: %s loses its second buffer, port registers %.1f to %.1f ps from the mean" \
      [$region getName] $earliest $latest]
  }
  puts "free_regions: $bypassed free regions without their second buffer"
  return $bypassed
}
