# The ECO's reroute: records of cells and nets, the nets beside changed cells, and the routing of
# the changed nets with every other net held, in a scratch session, then the router's checker over
# the rerouted wiring (flow/eco_route.tcl, flow/eco_check.tcl). Sourced by the routed ECO
# (flow/eco.tcl) and the metal-only ECO (flow/metal_eco.tcl). Logs and reports are named from
# ::eco_stem, and ::eco_dir is the folder of these scripts.

# A net is rerouted when its pins changed, or a cell on it changed master, place or orientation.
proc cell_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [cell_place $inst]
  }
  return $places
}

proc net_records {places} {
  set records {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set record {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend record [list $name [[$iterm getMTerm] getName] {*}[dict get $places $name]]
    }
    dict set records [$net getName] [lsort $record]
  }
  return $records
}

proc destroy_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc binned_instances {bin} {
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  return $bins
}

proc nets_of_insts {insts} {
  set names {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

# instances within margin of a box
proc insts_near {bins bin margin x_low y_low x_high y_high} {
  set x_low [expr {$x_low - $margin}]
  set x_high [expr {$x_high + $margin}]
  set y_low [expr {$y_low - $margin}]
  set y_high [expr {$y_high + $margin}]
  set found {}
  for {set bin_x [expr {$x_low / $bin - 1}]} {$bin_x <= $x_high / $bin} {incr bin_x} {
    for {set bin_y [expr {$y_low / $bin - 1}]} {$bin_y <= $y_high / $bin} {incr bin_y} {
      if {![dict exists $bins $bin_x,$bin_y]} continue
      foreach other [dict get $bins $bin_x,$bin_y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high ||
            [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} continue
        lappend found $other
      }
    }
  }
  return $found
}

# nets whose routed shapes on M1 and M2, where the cells' pins and their access lie, cross any of
# the boxes
proc nets_over {boxes bin} {
  if {![llength $boxes]} {
    return {}
  }
  set box_bins [dict create]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    for {set bin_x [expr {$x_low / $bin}]} {$bin_x <= $x_high / $bin} {incr bin_x} {
      for {set bin_y [expr {$y_low / $bin}]} {$bin_y <= $y_high / $bin} {incr bin_y} {
        dict lappend box_bins $bin_x,$bin_y $box
      }
    }
  }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set hit 0
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y sx_low sy_low sx_high sy_high
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        lassign $shape kind layer sx_low sy_low sx_high sy_high
        set level [$layer getRoutingLevel]
      }
      if {$level > 2} continue
      for {set bin_x [expr {$sx_low / $bin}]} {!$hit && $bin_x <= $sx_high / $bin} {incr bin_x} {
        for {set bin_y [expr {$sy_low / $bin}]} {!$hit && $bin_y <= $sy_high / $bin} {incr bin_y} {
          if {![dict exists $box_bins $bin_x,$bin_y]} continue
          foreach box [dict get $box_bins $bin_x,$bin_y] {
            lassign $box x_low y_low x_high y_high
            if {$sx_high >= $x_low && $sx_low <= $x_high && $sy_high >= $y_low && $sy_low <= $y_high} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  return $names
}

# non-default rules
# The nets that are rerouted no longer carry a non-default rule. In run 13 the ECO's router ended
# its 64 passes with 296 violations, 281 of them on the 124 nets with a rule (the tree builder's
# roots and the six trunk nets), mostly metal spacing to the rails at their cells' pins on M1
# and M2, where the main route had left none; sign-off holds those nets to the LEF's spacing.
proc drop_rules {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  return $count
}

proc filter_guides {from to names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set in [open $from]
  set out [open $to w]
  set keep 0
  set found 0
  while {[gets $in line] >= 0} {
    if {$line ne "" && [string index $line 0] ni {( )} && ![string is digit [string index $line 0]]} {
      set keep [dict exists $wanted $line]
      if {$keep} {
        incr found
      }
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  return $found
}

# Returns the pins that the router found without an access point, or nothing once the nets are
# routed without violations and their wiring is encoded here.
proc route_held {names attempt route_dir} {
  set block [ord::get_db_block]
  set net_file $route_dir/nets_$attempt.txt
  set handle [open $net_file w]
  puts $handle [join $names "\n"]
  close $handle
  write_def $route_dir/patched_$attempt.def
  write_guides $route_dir/all_$attempt.guide
  set found [filter_guides $route_dir/all_$attempt.guide $route_dir/guides_$attempt.txt $names]
  if {$found != [llength $names]} {
    error "eco: guides found for $found of [llength $names] nets to reroute"
  }
  set ::env(ECO_ROUTE_DEF) $route_dir/patched_$attempt.def
  set ::env(ECO_ROUTE_GUIDES) $route_dir/guides_$attempt.txt
  set ::env(ECO_ROUTE_NETS) $net_file
  set ::env(ECO_ROUTE_WIRES) $route_dir/routed_$attempt.def
  set ::env(ECO_ROUTE_SHAPES) $route_dir/shapes_$attempt.txt
  set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/${::eco_stem}_drc.rpt
  set ::env(ECO_ROUTE_THREADS) $::env(NUM_CORES)
  set log $::env(LOG_DIR)/${::eco_stem}_route_$attempt.log
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -exit $::eco_dir/eco_route.tcl >& $log} error]
  set handle [open $log]
  set output [read $handle]
  close $handle
  foreach line [split $output "\n"] {
    if {[regexp {^eco_route:|DRT-1231|Number of violations|^Error} $line]} {
      puts "eco_route ($attempt): $line"
    }
  }
  if {[catch {route_verdict $output $failed} pins]} {
    if {![regexp {ended with \d+ violations} $pins]} {
      error $pins
    }
    # The router cannot move held wiring, so where it ends with violations between a rerouted net
    # and a held one, the held net is rerouted too, as after the check. Rerouted nets of a violation
    # between them alone are routed afresh; a violation with a supply stops the ECO.
    set others [rerouted_violations $::env(ECO_ROUTE_DRC) $names]
    if {![llength $others]} {
      error "$pins, none of them between two signal nets"
    }
    puts "$pins, between [expr {[llength $others] - 1}] nets to route again"
    return $others
  }
  if {[llength $pins]} {
    return $pins
  }
  encode_routed_def $route_dir/routed_$attempt.def $names
  check_copied $route_dir/shapes_$attempt.txt
  puts "eco: [llength $names] nets rerouted with no violations, and their wiring copied"
  return [check_rerouted $names $attempt $route_dir]
}

# The router's checker over each rerouted net's extent, with every net regular: returns the other
# nets of each violation that a rerouted net is part of, with the rerouted net's name first.
proc check_rerouted {names attempt route_dir} {
  set block [ord::get_db_block]
  # Grown by 0.3 um, each shape's box holds every spacing rule of the kit's routing layers; boxes
  # are merged where that adds at most 64 um2, about what one more call of the checker costs, and
  # up to 2,500 um2, since the checker's memory grows with its box.
  set margin [ord::microns_to_dbu 0.3]
  set overhead [expr {wide([ord::microns_to_dbu 8.0]) * [ord::microns_to_dbu 8.0]}]
  set limit [expr {wide([ord::microns_to_dbu 50.0]) * [ord::microns_to_dbu 50.0]}]
  set boxes [check_boxes $names $margin $overhead $limit]
  set area 0.0
  set handle [open $route_dir/boxes_$attempt.txt w]
  foreach box $boxes {
    puts $handle $box
    set area [expr {$area + [box_area $box]}]
  }
  puts [format "eco: %d check boxes over the rerouted nets' wiring, %.0f um2" [llength $boxes] \
    [expr {$area / double([ord::microns_to_dbu 1.0]) / [ord::microns_to_dbu 1.0]}]]
  close $handle
  write_def $route_dir/checked_$attempt.def
  set ::env(ECO_CHECK_DEF) $route_dir/checked_$attempt.def
  set ::env(ECO_CHECK_BOXES) $route_dir/boxes_$attempt.txt
  set ::env(ECO_CHECK_REPORT) $::env(REPORTS_DIR)/${::eco_stem}_check_$attempt.rpt
  set ::env(ECO_CHECK_THREADS) $::env(NUM_CORES)
  set log $::env(LOG_DIR)/${::eco_stem}_check_$attempt.log
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit $::eco_dir/eco_check.tcl >& $log}]} {
    error "eco: the check of the rerouted nets stopped (see $log)"
  }
  set handle [open $log]
  set output [read $handle]
  close $handle
  if {![regexp {eco_check: (\d+) boxes checked} $output match count]} {
    error "eco: the check of the rerouted nets did not finish (see $log)"
  }
  set others [rerouted_violations $::env(ECO_CHECK_REPORT) $names]
  puts "eco: the check found [llength $others] violations at the rerouted nets"
  return $others
}

proc reroute {names route_dir bins bin margin} {
  for {set attempt 1} {1} {incr attempt} {
    puts "eco: [drop_rules $names] of the nets to reroute no longer carry a non-default rule"
    set found [route_held $names $attempt $route_dir]
    if {![llength $found]} {
      return $names
    }
    if {$attempt == 5} {
      error "eco: violations or pins without access point left after five attempts: $found"
    }
    if {[lindex $found 0] eq "violations"} {
      # The other net of each violation is rerouted too, so that the router sees both; a rerouted
      # net named here, in a violation of rerouted nets alone, loses its wiring and is routed afresh.
      set more [lsort -unique [lrange $found 1 end]]
      set afresh [llength [lmap name $more {expr {$name in $names ? $name : [continue]}}]]
      puts "eco: [expr {[llength $more] - $afresh}] nets beside violations at the rerouted nets are rerouted as\
        well, and $afresh rerouted nets afresh"
      foreach name $more {
        destroy_wire $name
      }
      set names [lsort -unique [concat $names $more]]
      continue
    }
    set pins $found
    # The nets of the cells around a pin without access are rerouted too.
    set near {}
    foreach pin $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "eco: pin $pin without access point is not in the design"
      }
      set box [[$iterm getInst] getBBox]
      lappend near {*}[insts_near $bins $bin $margin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set more [nets_of_insts [lsort -unique $near]]
    puts "eco: [llength $more] nets around [llength $pins] pins without access are rerouted as well"
    foreach name $more {
      destroy_wire $name
    }
    set names [lsort -unique [concat $names $more]]
  }
}
