# Spare cells for metal-only ECOs: the modules, their placement on a grid, and the check that a
# stage left them alone
#
# The specification's section on spare cells gives the kinds and counts and the reason for each.
# Every spare cell's name starts with spare_, followed by its module's grid position (spare_x03y05_)
# and its kind and number (nand2_1). A module's logic inputs, its flops' data inputs and its clock
# gate's enable are tied low by the module's own tie cells, and the outputs stay open. The module's
# two scan flops, their data and scan inputs tied low, are clocked by its clock gate, whose enable is
# tied low and whose test enable is the scan enable, and they stand on no chain: behind a gate so
# held, sign-off's timer gives them no clock in either mode, so in run 26, where the chains took
# them in, the 67 scan inputs and scan outputs that they fed were unconstrained. An ECO that uses a
# flop stitches it into a chain in metal if it is to be tested. The logic cells, the tie cells and
# the tie nets are dont_touch, so that no repair resizes, buffers or removes them; the flops and the
# clock gate are not, since the clock tree reconnects the gate's clock (odb refuses that on a
# dont_touch instance), and the flow's own scripts leave them out by name. Every module is placed FIXED (odb's FIRM) after
# global placement, on rows only, so off the macros and their halos, and off hard blockages and the
# core's edge.

namespace eval spare {
  variable prefix spare_
  # kind, master, count; placed in this order, first row then second
  variable kinds {
    flop  SDFHx1_ASAP7_75t_L  2
    icg   ICGx1_ASAP7_75t_L   1
    tielo TIELOx1_ASAP7_75t_L 2
    tiehi TIEHIx1_ASAP7_75t_L 1
    inv   INVx2_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    and2  AND2x2_ASAP7_75t_L  1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    ao22  AO22x1_ASAP7_75t_L  1
    xor2  XOR2x2_ASAP7_75t_L  1
  }
  # grid pitch: at most this, in x and y, evenly over the core
  variable pitch_um 23.5
  # no module nearer the core's edge than this, so none stands over the pins on the die's edge; the
  # strips west of the register files and east of the record banks are 5.7 um wide inside it
  variable edge_um 2.16
  # how far a module may move from its grid point to find room, in x plus y
  variable reach_um 16.0
}

proc spare::is_spare {inst} {
  string match ${spare::prefix}* [$inst getName]
}

proc spare::kind_of {name} {
  if {![regexp {^spare_x\d+y\d+_([a-z0-9]+)_\d+$} $name -> kind]} {
    return ""
  }
  return $kind
}

proc spare::module_of {name} {
  if {![regexp {^(spare_x\d+y\d+)_} $name -> module]} {
    return ""
  }
  return $module
}

proc spare::logic_kind {kind} {
  expr {$kind ni {flop icg tielo tiehi}}
}

proc spare::manifest_path {} {
  file join $::env(RESULTS_DIR) spare_cells.tsv
}

# A net's driving instance terminal, or "".
proc spare::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc spare::signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {$direction eq "in" && [$iterm isInputSignal]} {
      lappend result $iterm
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Creates the modules and writes the manifest that every later stage checks against.
proc spare::create {} {
  variable prefix
  variable kinds
  variable pitch_um
  variable edge_um
  variable reach_um
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]

  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      error "spare_cells: the database already holds spare cell [$inst getName]"
    }
  }

  # scan enable: the scan enable is buffered by now, so each module takes the net of the scan flop
  # nearest to its place
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      error "spare_cells: [$inst getName] has no scan enable"
    }
    lassign [$inst getLocation] x y
    lappend scan_flops [list $x $y $net]
  }
  if {![llength $scan_flops]} {
    error "spare_cells: no scan flop found"
  }
  set clock [[$block findBTerm clk] getNet]

  # masters and the module's two rows
  set cells {}
  set total 0
  foreach {kind master_name count} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index $master]
      incr total [$master getWidth]
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set widths {0 0}
  set placed_cells {}
  set row 0
  foreach cell $cells {
    set width [[lindex $cell 2] getWidth]
    if {$row == 0 && [lindex $widths 0] + $width > ($total + 1) / 2} {
      set row 1
    }
    lappend placed_cells [list {*}$cell $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  set module_width [expr {max([lindex $widths 0], [lindex $widths 1])}]

  # rows and fixed obstacles by row bottom
  set row_spans [dict create]
  set row_orients [dict create]
  set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
  foreach row_obj [$block getRows] {
    set box [$row_obj getBBox]
    set row_base [expr {min($row_base, [$box yMin])}]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row_obj getOrient]
  }
  set obstacles [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend obstacles $y [list [$box xMin] [$box xMax]]
    }
  }
  # Hard blockages only: the soft ones in the channels between the record banks keep the placer's
  # logic out, and a module there serves the hold buffers that the bank pins draw.
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set edge [ord::microns_to_dbu $edge_um]
  set x_low [expr {[$core xMin] + $edge}]
  set x_high [expr {[$core xMax] - $edge}]
  set y_low [expr {[$core yMin] + $edge}]
  set y_high [expr {[$core yMax] - $edge}]

  # offsets from a grid point, nearest first
  set reach [ord::microns_to_dbu $reach_um]
  set offsets {}
  set step [expr {4 * $site_width}]
  for {set dy [expr {-($reach / $row_height) * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
    for {set dx [expr {-($reach / $step) * $step}]} {$dx <= $reach} {incr dx $step} {
      if {abs($dx) + abs($dy) <= $reach} {
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set pitch [ord::microns_to_dbu $pitch_um]
  set columns [expr {($width + $pitch - 1) / $pitch}]
  set rows [expr {($height + $pitch - 1) / $pitch}]
  set modules 0
  set skipped {}
  set manifest {}
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set grid_x [expr {[$core xMin] + (2 * $column + 1) * $width / (2 * $columns)}]
      set grid_y [expr {[$core yMin] + (2 * $row_index + 1) * $height / (2 * $rows)}]
      set origin_x [expr {$grid_x - $module_width / 2}]
      set origin_x [expr {$origin_x - ($origin_x % $site_width)}]
      set origin_y [expr {$grid_y - $row_height}]
      set origin_y [expr {$row_base + (($origin_y - $row_base) / $row_height) * $row_height}]
      set found ""
      foreach offset $offsets {
        lassign $offset - dx dy
        set x [expr {$origin_x + $dx}]
        set y [expr {$origin_y + $dy}]
        if {[spare::fits $x $y $module_width $row_height $row_spans $obstacles $blockages \
               $x_low $x_high $y_low $y_high]} {
          set found [list $x $y]
          break
        }
      }
      set module [format "${prefix}x%02dy%02d" $column $row_index]
      if {$found eq ""} {
        lappend skipped [format "%s (%.1f, %.1f)" $module [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y]]
        continue
      }
      lassign $found x y
      # the next module keeps clear of this one
      foreach row_y [list $y [expr {$y + $row_height}]] {
        dict lappend obstacles $row_y [list $x [expr {$x + $module_width}]]
      }
      set scan_enable [spare::nearest_scan_enable $scan_flops $x $y]
      lappend manifest {*}[spare::build_module $module $x $y $row_height $placed_cells $row_orients \
                            $scan_enable $clock]
      incr modules
    }
  }
  # supplies first: global_connect skips a dont_touch cell
  global_connect
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    if {[logic_kind [kind_of [$inst getName]]] || [kind_of [$inst getName]] in {tielo tiehi}} {
      $inst setDoNotTouch 1
      foreach iterm [signal_iterms $inst out] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }

  set channel [open [manifest_path] w]
  puts $channel "# spare cells placed by flow/spare_cells.tcl: name, master, x, y (dbu), orientation"
  foreach line $manifest {
    puts $channel [join $line \t]
  }
  close $channel
  puts [format "spare_cells: %d modules of %d cells on a %d x %d grid (pitch %.1f x %.1f um), %d cells, %.1f um2" \
    $modules [llength $cells] $columns $rows [ord::dbu_to_microns [expr {$width / $columns}]] \
    [ord::dbu_to_microns [expr {$height / $rows}]] [llength $manifest] \
    [expr {$modules * $module_width * 2 * $row_height / 1e6}]]
  foreach entry $skipped {
    puts "spare_cells: no room within $reach_um um of grid point $entry, which gets no module"
  }
}

proc spare::nearest_scan_enable {scan_flops x y} {
  set best ""
  set best_distance 0
  foreach flop $scan_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc spare::fits {x y module_width row_height row_spans obstacles blockages x_low x_high y_low y_high} {
  set right [expr {$x + $module_width}]
  if {$x < $x_low || $right > $x_high || $y < $y_low || $y + 2 * $row_height > $y_high} {
    return 0
  }
  foreach row_y [list $y [expr {$y + $row_height}]] {
    if {![dict exists $row_spans $row_y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $row_spans $row_y] {
      lassign $span low high
      if {$low <= $x && $right <= $high} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $obstacles $row_y]} {
      foreach span [dict get $obstacles $row_y] {
        lassign $span low high
        if {$low < $right && $x < $high} {
          return 0
        }
      }
    }
  }
  foreach box $blockages {
    lassign $box low_x low_y high_x high_y
    if {$low_x < $right && $x < $high_x && $low_y < $y + 2 * $row_height && $y < $high_y} {
      return 0
    }
  }
  return 1
}

proc spare::build_module {module x y row_height placed_cells row_orients scan_enable clock} {
  set block [ord::get_db_block]
  set insts [dict create]
  set manifest {}
  foreach cell $placed_cells {
    lassign $cell kind index master row offset
    set name "${module}_${kind}_$index"
    set inst [odb::dbInst_create $block $master $name]
    set cell_y [expr {$y + $row * $row_height}]
    $inst setOrient [dict get $row_orients $cell_y]
    $inst setLocation [expr {$x + $offset}] $cell_y
    $inst setPlacementStatus FIRM
    dict set insts $name $inst
    lappend manifest [list $name [$master getName] [expr {$x + $offset}] $cell_y [$inst getOrient]]
  }
  # tie nets: the logic inputs alternate between the two tie-low cells; the flops' data inputs and
  # the clock gate's enable take the first
  set low {}
  foreach index {0 1} {
    set net [odb::dbNet_create $block "${module}_tielo_net_$index"]
    [[dict get $insts ${module}_tielo_$index] findITerm L] connect $net
    lappend low $net
  }
  set high [odb::dbNet_create $block "${module}_tiehi_net_0"]
  [[dict get $insts ${module}_tiehi_0] findITerm H] connect $high
  set gated [odb::dbNet_create $block "${module}_gated_clock"]
  $gated setSigType CLOCK
  set icg [dict get $insts ${module}_icg_0]
  [$icg findITerm CLK] connect $clock
  [$icg findITerm ENA] connect [lindex $low 0]
  [$icg findITerm SE] connect $scan_enable
  [$icg findITerm GCLK] connect $gated
  set turn 0
  dict for {name inst} $insts {
    set kind [kind_of $name]
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $gated
      [$inst findITerm D] connect [lindex $low 0]
      [$inst findITerm SI] connect [lindex $low 0]
      [$inst findITerm SE] connect $scan_enable
    } elseif {[logic_kind $kind]} {
      foreach iterm [signal_iterms $inst in] {
        $iterm connect [lindex $low [expr {$turn % 2}]]
        incr turn
      }
    }
  }
  return $manifest
}

# Compares every spare cell with the manifest: the same cells, masters, places and orientations,
# FIXED, inputs still on their module's tie nets (the flops' clock and scan enable and the clock
# gate's clock and test enable aside), logic and flop outputs open, the clock gate driving only its module's flops, and no
# other spare cell in the database. Prints how many it found and left alone, and stops on any
# difference.
proc spare::check {stage} {
  set path [manifest_path]
  if {![file readable $path]} {
    error "spare_cells: $stage: no manifest $path"
  }
  set block [ord::get_db_block]
  set expected [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      close $channel
      error "spare_cells: $stage: unreadable manifest line: $line"
    }
    dict set expected [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  if {![dict size $expected]} {
    error "spare_cells: $stage: the manifest lists no spare cell"
  }
  set faults {}
  set found 0
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    incr found
    set name [$inst getName]
    if {![dict exists $expected $name]} {
      lappend faults "$name is not in the manifest"
      continue
    }
    lassign [dict get $expected $name] master x y orient
    lassign [$inst getLocation] at_x at_y
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], not $master"
    }
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
      lappend faults "$name moved to ($at_x, $at_y) [$inst getOrient] from ($x, $y) $orient"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIRM (FIXED)"
    }
    set module [module_of $name]
    set kind [kind_of $name]
    foreach supply {VDD VSS} {
      set iterm [$inst findITerm $supply]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        lappend faults "$name/$supply is not on $supply"
      }
    }
    set ties [list ${module}_tielo_net_0 ${module}_tielo_net_1]
    foreach iterm [signal_iterms $inst in] {
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin in {SE CLK}} continue
      if {$kind eq "icg" && $pin in {SE CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $ties} {
        lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not its module's tie"
      }
    }
    if {[logic_kind $kind] || $kind eq "flop"} {
      foreach iterm [signal_iterms $inst out] {
        if {[$iterm getNet] ne "NULL"} {
          lappend faults "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
        }
      }
    }
    if {[logic_kind $kind]} {
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is no longer dont_touch"
      }
    }
    if {$kind eq "flop"} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [$clock getName] ne "${module}_gated_clock"} {
        lappend faults "$name is not clocked by its module's clock gate"
      }
    }
    if {$kind eq "icg"} {
      set gated [[$inst findITerm GCLK] getNet]
      set loads 0
      if {$gated ne "NULL"} {
        foreach iterm [$gated getITerms] {
          if {[$iterm isOutputSignal]} continue
          if {[module_of [[$iterm getInst] getName]] ne $module || [[$iterm getMTerm] getName] ne "CLK"} {
            lappend faults "$name's gated clock reaches [[$iterm getInst] getName]"
          }
          incr loads
        }
      }
      if {$loads != 2} {
        lappend faults "$name's gated clock has $loads loads, not its module's two flops"
      }
    }
  }
  dict for {name entry} $expected {
    if {[$block findInst $name] eq "NULL"} {
      lappend faults "$name is gone"
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
      puts "spare_cells: $stage: $fault"
    }
    error "spare_cells: $stage: [llength $faults] changes to the $found spare cells found ([dict size $expected] placed)"
  }
  puts "spare_cells: $stage: $found spare cells found, all $found left alone"
}
