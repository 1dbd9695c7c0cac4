# The spare modules of a layout: count, kinds, area and reach, against the specification's
# section on spare cells
#
# Inputs (environment): PCU_SPARE_DB (the database), PCU_SPARE_REPORT (the report written),
# PCU_SPARE_DISTANCE_UM (the distance within which every standard cell must have a free, complete
# module), PCU_SPARE_SHARE_MIN and PCU_SPARE_SHARE_MAX (the spare cells' share of the standard-cell
# area, in percent). A module is complete when it holds every kind of flow/spare_cells.tcl in its
# count, each cell still free: its inputs on its module's tie nets (clock and scan enable aside) and
# its outputs open.
# The distance is measured from a cell's centre to the module's centre, in x plus y. Standard
# cells are every cell but the macros, the filler, decap and tap cells. Exits 1 on any miss, on an
# empty database or on no spare cell.

source [file join [file dirname [file normalize [info script]]] .. flow spare_cells.tcl]

foreach name {PCU_SPARE_DB PCU_SPARE_REPORT PCU_SPARE_DISTANCE_UM PCU_SPARE_SHARE_MIN PCU_SPARE_SHARE_MAX} {
  if {![info exists ::env($name)]} {
    puts "spare_report: $name is not set"
    exit 1
  }
}
read_db $::env(PCU_SPARE_DB)
set block [ord::get_db_block]
set limit [ord::microns_to_dbu $::env(PCU_SPARE_DISTANCE_UM)]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_physical {master} {
  regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]
}

# expected kinds
set expected [dict create]
foreach {kind master count} $spare::kinds {
  dict set expected $kind [list $master $count]
}

set faults {}
set modules [dict create]
set spare_area 0.0
set cell_area 0.0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![spare::is_spare $inst]} {
    lappend others $inst
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  set name [$inst getName]
  set module [spare::module_of $name]
  set kind [spare::kind_of $name]
  if {$module eq "" || ![dict exists $expected $kind]} {
    lappend faults "$name: no module or kind of the specification"
    continue
  }
  if {[$master getName] ne [lindex [dict get $expected $kind] 0]} {
    lappend faults "$name is [$master getName], not [lindex [dict get $expected $kind] 0]"
    continue
  }
  # free: inputs on the module's tie nets (scan and clock pins aside), logic outputs open
  set free 1
  set ties [list ${module}_tielo_net_0 ${module}_tielo_net_1]
  foreach iterm [spare::signal_iterms $inst in] {
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin in {SE CLK}} continue
    if {$kind eq "icg" && $pin in {SE CLK}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $ties} {
      set free 0
    }
  }
  if {[spare::logic_kind $kind] || $kind eq "flop"} {
    foreach iterm [spare::signal_iterms $inst out] {
      if {[$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
  }
  if {$free} {
    dict lappend modules $module [list $kind $inst]
  } elseif {![dict exists $modules $module]} {
    dict set modules $module {}
  }
}
if {![llength $others]} {
  puts "spare_report: no standard cell in $::env(PCU_SPARE_DB)"
  exit 1
}
if {![dict size $modules]} {
  puts "spare_report: no spare cell in $::env(PCU_SPARE_DB)"
  exit 1
}

# complete modules and their centres
set complete {}
set incomplete {}
set cells 0
dict for {module members} $modules {
  set counts [dict create]
  set x 0
  set y 0
  foreach member $members {
    lassign $member kind inst
    dict incr counts $kind
    lassign [centre $inst] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
    incr cells
  }
  set lacking {}
  dict for {kind entry} $expected {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != [lindex $entry 1]} {
      lappend lacking "$kind $have of [lindex $entry 1]"
    }
  }
  if {[llength $lacking]} {
    lappend incomplete "$module ([join $lacking {, }])"
  } else {
    lappend complete [list $module [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
}
foreach entry $incomplete {
  lappend faults "module $entry is not complete and free"
}

# reach
set worst 0
set worst_cell ""
set total 0.0
set beyond 0
foreach inst $others {
  lassign [centre $inst] x y
  set nearest ""
  foreach module $complete {
    lassign $module - module_x module_y
    set distance [expr {abs($module_x - $x) + abs($module_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} break
  set total [expr {$total + $nearest}]
  if {$nearest > $limit} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
if {![llength $complete]} {
  lappend faults "no complete module"
} elseif {$beyond} {
  lappend faults [format "%d standard cells lie more than %s um from a complete module (worst %.1f um, %s)" \
    $beyond $::env(PCU_SPARE_DISTANCE_UM) [ord::dbu_to_microns $worst] $worst_cell]
}
if {$share < $::env(PCU_SPARE_SHARE_MIN) || $share > $::env(PCU_SPARE_SHARE_MAX)} {
  lappend faults [format "spare cells take %.2f%% of the standard-cell area, outside %s to %s%%" $share \
    $::env(PCU_SPARE_SHARE_MIN) $::env(PCU_SPARE_SHARE_MAX)]
}

set lines {}
lappend lines "spare modules in $::env(PCU_SPARE_DB)"
lappend lines [format "modules: %d complete and free of %d; spare cells: %d free" [llength $complete] \
  [dict size $modules] $cells]
set kinds_line {}
dict for {kind entry} $expected {
  lappend kinds_line "$kind [lindex $entry 1] x [lindex $entry 0]"
}
lappend lines "kinds in each module: [join $kinds_line {, }]"
lappend lines [format "area: %.1f um2 of %.1f um2 of standard cells (%.2f%%; fill, decap and tap cells left out)" \
  $spare_area $cell_area $share]
if {[llength $complete]} {
  lappend lines [format "reach: the farthest of %d standard cells lies %.1f um from a complete module (%s; x plus y, centre to centre; mean %.1f um; limit %s um)" \
    [llength $others] [ord::dbu_to_microns $worst] $worst_cell \
    [expr {$total / [llength $others] / [ord::microns_to_dbu 1.0]}] $::env(PCU_SPARE_DISTANCE_UM)]
}
foreach fault $faults {
  lappend lines "FAULT $fault"
}
lappend lines [expr {[llength $faults] ? "spare_report: FAILED, [llength $faults] faults" : "spare_report: passed"}]
set handle [open $::env(PCU_SPARE_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $faults] ? 1 : 0}]
