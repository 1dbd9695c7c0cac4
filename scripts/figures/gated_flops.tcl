# Share of flops behind clock gates, per clock and overall

source [file join [file dirname [info script]] common.tcl]

# The driver of a net: an output pin of a cell, or an input port. Returns {kind object}.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none ""]
}

proc is_clock_repeater {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)[A-Za-z0-9]*_ASAP7_75t_(SL|L|R)$} $master_name]
}

proc is_clock_gate {master_name} {
  return [regexp {^ICGx[A-Za-z0-9]*_ASAP7_75t_(SL|L|R)$} $master_name]
}

# Walk back from a clock pin through buffers and inverters. Returns {gate root}, where gate is
# the first clock gate met (empty when none) and root is the port at the start of the tree, or
# a description of whatever else drives it.
proc clock_origin {iterm} {
  set gate ""
  for {set step 0} {$step < 200} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list $gate "unconnected"]
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $gate [$driver getName]]
    }
    if {$kind eq "none"} {
      return [list $gate "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set iterm [$inst findITerm CLK]
    } elseif {[is_clock_repeater $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list $gate "$master [$inst getName]"]
    }
  }
  return [list $gate "loop"]
}

figure_run "Flops behind clock gates" {
  set gated_limit 0.90
  set clocks {clk hclk}

  set database [figure_input FIGURES_DB]
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $database"
  }
  puts "database $database"

  # sequential cells
  foreach clock $clocks {
    set total($clock) 0
    set gated($clock) 0
  }
  set gates {}
  set ungated_groups [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $master]} {
      lappend gates [$inst getName]
      continue
    }
    if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      error "sequential cell [$inst getName] ($master) has no pin CLK"
    }
    lassign [clock_origin $clock_pin] gate root
    if {$root ni $clocks} {
      lappend strays "[$inst getName] clocked from $root"
      continue
    }
    incr total($root)
    if {$gate ne ""} {
      incr gated($root)
    } else {
      # group the ungated flops by their unit, for the listing
      set name [string map {\\ ""} [$inst getName]]
      set group [lindex [split $name "/."] 0]
      dict incr ungated_groups "$root $group"
    }
  }
  if {[llength $strays]} {
    foreach stray [lrange $strays 0 9] {
      puts "  sequential cell not on a clock port: $stray"
    }
    error "[llength $strays] sequential cells do not trace to clk or hclk"
  }
  set all 0
  set all_gated 0
  foreach clock $clocks {
    incr all $total($clock)
    incr all_gated $gated($clock)
  }
  if {$all == 0 || [llength $gates] == 0} {
    error "no sequential cells or no clock gates in $database"
  }

  figure clock_gates [llength $gates]
  foreach clock $clocks {
    figure ${clock}_flops $total($clock)
    figure ${clock}_gated_flops $gated($clock)
    if {$total($clock)} {
      figure ${clock}_gated_share [format %.4f [expr {double($gated($clock)) / $total($clock)}]]
    }
  }
  figure flops $all
  figure gated_flops $all_gated
  figure_note synchronizers "the synchronizers and the enable flops beside the gates are ungated by design and are counted"
  puts "  ungated flops by clock and unit:"
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_groups] {
    puts [format "    %-40s %d" $group $count]
  }
  figure gated_share [format %.4f [expr {double($all_gated) / $all}]] >= $gated_limit
}
