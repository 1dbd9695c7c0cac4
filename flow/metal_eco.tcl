# Metal-only ECO: a logic change made in the spare cells of a routed layout, rerouting only the nets
# that it changes
#
# The change is a text file of statements, one a line ('#' starts a comment):
#
#   cell NAME MASTER        a new cell of the kit's MASTER, made by the nearest free spare cell of
#                           that master (nearest to the cells on the nets that NAME connects)
#   connect INST/PIN NET    the pin leaves its net and joins NET, created if the layout has none;
#                           INST is a cell of the layout or a new cell
#   disconnect INST/PIN     the pin leaves its net
#   enable NAME NET         for a new flop: its module's clock gate takes NET as its enable, or the
#                           module's tie-high cell's output for NET = tiehi
#
# A new logic cell needs every input connected, a new flop its D. A new flop keeps its clock gate
# and its scan enable; its scan input stays tied low unless the change stitches it into a chain
# (connect its SI to a chain link, and the next flop's SI to its QN). A spare cell that is used keeps its name and records the new cell's name as the property
# metal_eco_cell, so that the same change applied again finds it and changes nothing. The stage
# stops on a statement that it cannot read, on a cell that exists with another master (a resize), on
# any statement that would move, add or remove a cell, on a master without a free spare cell within
# METAL_ECO_DISTANCE_UM, and when the layout's cells, masters or places differ at the end from the
# start.
#
# Inputs (environment): METAL_ECO_DB (the routed layout), METAL_ECO_CHANGE, METAL_ECO_OUTPUT (the
# layout written), METAL_ECO_DISTANCE_UM, and for the reroute (flow/eco_reroute.tcl) OBJECTS_DIR,
# LOG_DIR, REPORTS_DIR, NUM_CORES, OPENROAD_EXE, TECH_LEF, SC_LEF and ADDITIONAL_LEFS. A file
# METAL_ECO_OUTPUT.nets lists the rerouted nets, one a line.

set ::eco_dir [file dirname [file normalize [info script]]]
source $::eco_dir/eco_wires.tcl
source $::eco_dir/spare_cells.tcl
source $::eco_dir/eco_reroute.tcl
set ::eco_stem 7_metal_eco

foreach name {METAL_ECO_DB METAL_ECO_CHANGE METAL_ECO_OUTPUT METAL_ECO_DISTANCE_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal_eco: $name is not set"
  }
}
read_db $::env(METAL_ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set limit [ord::microns_to_dbu $::env(METAL_ECO_DISTANCE_UM)]

# the change
set statements {}
set handle [open $::env(METAL_ECO_CHANGE)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  set verb [lindex $words 0]
  set counts [dict create cell 3 connect 3 disconnect 2 enable 3]
  if {$verb in {move place resize size swap remove delete add}} {
    close $handle
    error "metal_eco: line $number would $verb a cell, which a metal-only ECO cannot: $line"
  }
  if {![dict exists $counts $verb] || [llength $words] != [dict get $counts $verb]} {
    close $handle
    error "metal_eco: line $number cannot be read: $line"
  }
  lappend statements [list $number {*}$words]
}
close $handle
if {![llength $statements]} {
  error "metal_eco: $::env(METAL_ECO_CHANGE) holds no statement"
}

proc cell_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set before_places [cell_places]
set before_nets [net_records $before_places]

# The global router follows every edit from here, so that the changed nets get new guides.
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# new cells already made by an earlier application
set mapped [dict create]
foreach inst [$block getInsts] {
  if {![spare::is_spare $inst]} continue
  set property [odb::dbStringProperty_find $inst metal_eco_cell]
  if {$property ne "NULL"} {
    dict set mapped [$property getValue] $inst
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare cell is free while its inputs, the clock and scan enable pins of the flops and the clock
# gate aside, are on its module's tie nets and its outputs are open.
proc is_free {inst} {
  if {[odb::dbStringProperty_find $inst metal_eco_cell] ne "NULL"} {
    return 0
  }
  set name [$inst getName]
  set module [spare::module_of $name]
  set kind [spare::kind_of $name]
  set ties [list ${module}_tielo_net_0 ${module}_tielo_net_1]
  foreach iterm [spare::signal_iterms $inst in] {
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin in {SE CLK}} continue
    if {$kind eq "icg" && $pin in {SE CLK}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $ties} {
      return 0
    }
  }
  if {[spare::logic_kind $kind] || $kind eq "flop"} {
    foreach iterm [spare::signal_iterms $inst out] {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

# new cells and where they are wanted: the centre of the layout's cells on the nets they connect
set new_cells [dict create]
foreach statement $statements {
  lassign $statement number verb name master
  if {$verb ne "cell"} continue
  if {[$db findMaster $master] eq "NULL"} {
    error "metal_eco: line $number: the kit has no master $master"
  }
  if {[dict exists $mapped $name]} {
    set inst [dict get $mapped $name]
    if {[[$inst getMaster] getName] ne $master} {
      error "metal_eco: line $number: $name is [[$inst getMaster] getName] already; making it $master would resize it"
    }
    dict set new_cells $name [list $master $inst]
    continue
  }
  set existing [$block findInst $name]
  if {$existing ne "NULL"} {
    if {[[$existing getMaster] getName] ne $master} {
      error "metal_eco: line $number: $name is a [[$existing getMaster] getName] of the layout; making it $master would resize it"
    }
    error "metal_eco: line $number: $name is a cell of the layout already, not a new cell"
  }
  if {[dict exists $new_cells $name]} {
    error "metal_eco: line $number: $name is named twice"
  }
  dict set new_cells $name [list $master ""]
}

proc pin_of {number reference} {
  if {![regexp {^(.+)/([^/]+)$} $reference -> inst_name pin]} {
    error "metal_eco: line $number: $reference is no INST/PIN"
  }
  list $inst_name $pin
}

# Where each new cell is wanted: the centre of the layout's cells on the nets that it connects, and
# of those that the change connects to the same nets.
set net_points [dict create]
set cell_nets [dict create]
foreach statement $statements {
  lassign $statement number verb reference net_name
  if {$verb ni {connect enable}} continue
  set inst_name [expr {$verb eq "enable" ? $reference : [lindex [pin_of $number $reference] 0]}]
  if {[dict exists $new_cells $inst_name]} {
    dict lappend cell_nets $inst_name $net_name
  } elseif {[$block findInst $inst_name] ne "NULL"} {
    dict lappend net_points $net_name [inst_centre [$block findInst $inst_name]]
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[spare::is_spare [$iterm getInst]]} continue
    dict lappend net_points $net_name [inst_centre [$iterm getInst]]
  }
}
set wanted [dict create]
dict for {name nets} $cell_nets {
  foreach net_name $nets {
    if {[dict exists $net_points $net_name]} {
      foreach point [dict get $net_points $net_name] {
        dict lappend wanted $name $point
      }
    }
  }
}

# each new cell on the nearest free spare of its master
set used [dict create]
dict for {name entry} $new_cells {
  lassign $entry master inst
  if {$inst ne ""} continue
  if {![dict exists $wanted $name]} {
    error "metal_eco: $name connects to no cell of the layout, so no spare cell can be chosen for it"
  }
  set x 0
  set y 0
  set points [dict get $wanted $name]
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  foreach candidate [$block getInsts] {
    if {![spare::is_spare $candidate] || [[$candidate getMaster] getName] ne $master} continue
    if {[dict exists $used [$candidate getName]] || ![is_free $candidate]} continue
    lassign [inst_centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  if {$best eq "" || [lindex $best 0] > $limit} {
    error [format "metal_eco: no free spare %s within %s um of (%.1f, %.1f) for %s%s" $master \
      $::env(METAL_ECO_DISTANCE_UM) [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $name \
      [expr {$best eq "" ? "" : [format " (the nearest is %.1f um away)" [ord::dbu_to_microns [lindex $best 0]]]}]]
  }
  set inst [lindex $best 1]
  dict set used [$inst getName] 1
  dict set new_cells $name [list $master $inst]
  odb::dbStringProperty_create $inst metal_eco_cell $name
  puts [format "metal_eco: %s is %s, %.1f um from the centre of its connections" $name [$inst getName] \
    [ord::dbu_to_microns [lindex $best 0]]]
}

# connections
proc resolve {name} {
  if {[dict exists $::new_cells $name]} {
    return [lindex [dict get $::new_cells $name] 1]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: $name is neither a cell of the layout nor a new cell"
  }
  return $inst
}

# Lets an iterm leave or join a dont_touch net: the module's tie nets and a spare's own nets.
proc release {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

set aliases [dict create]
set connected [dict create]
set changes 0
foreach statement $statements {
  lassign $statement number verb reference net_name
  if {$verb eq "cell"} continue
  if {$verb eq "enable"} {
    if {![dict exists $new_cells $reference] || [spare::kind_of [[resolve $reference] getName]] ne "flop"} {
      error "metal_eco: line $number: $reference is no new flop"
    }
    set flop [resolve $reference]
    set module [spare::module_of [$flop getName]]
    set gate [$block findInst ${module}_icg_0]
    set target [expr {$net_name eq "tiehi" ? [$block findNet ${module}_tiehi_net_0] : [$block findNet $net_name]}]
    if {$target eq "NULL"} {
      error "metal_eco: line $number: no net $net_name"
    }
    set iterm [$gate findITerm ENA]
    if {[$iterm getNet] ne $target} {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni [list ${module}_tielo_net_0 ${module}_tielo_net_1]} {
        error "metal_eco: line $number: the clock gate of $reference's module is enabled by [[$iterm getNet] getName] already"
      }
      $gate setDoNotTouch 0
      release [$iterm getNet]
      release $target
      $iterm disconnect
      $iterm connect $target
      incr changes
    }
    dict set connected "[$gate getName]/ENA" 1
    continue
  }
  lassign [pin_of $number $reference] inst_name pin
  set inst [resolve $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: line $number: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set is_new [dict exists $new_cells $inst_name]
  set kind [spare::kind_of [$inst getName]]
  if {$is_new && $kind eq "flop" && $pin in {SE CLK}} {
    error "metal_eco: line $number: $reference: a new flop keeps its clock and scan enable"
  }
  if {$verb eq "disconnect"} {
    if {$is_new} {
      error "metal_eco: line $number: $reference: a new cell's pins are connected, not disconnected"
    }
    if {[$iterm getNet] ne "NULL"} {
      release [$iterm getNet]
      $inst setDoNotTouch 0
      $iterm disconnect
      incr changes
    }
    continue
  }
  # a new flop's QN that is a chain's link already (an earlier layout's spare flops stood on the chains)
  if {$is_new && $kind eq "flop" && $pin eq "QN" && [$iterm getNet] ne "NULL"} {
    set link [$iterm getNet]
    if {[$block findNet $net_name] ne "NULL" && [$block findNet $net_name] ne $link} {
      error "metal_eco: line $number: $net_name exists; a new flop's QN drives its chain link, [$link getName]"
    }
    dict set aliases $net_name $link
    dict set connected "[$inst getName]/QN" 1
    continue
  }
  if {[dict exists $aliases $net_name]} {
    set net [dict get $aliases $net_name]
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
  }
  if {[$iterm isOutputSignal]} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && $other ne $iterm} {
        error "metal_eco: line $number: $net_name is driven by [[$other getInst] getName] already"
      }
    }
  }
  dict set connected "[$inst getName]/$pin" 1
  if {[$iterm getNet] eq $net} continue
  release [$iterm getNet]
  release $net
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr changes
}

# every input of a new logic cell, and a new flop's D, connected by the change
dict for {name entry} $new_cells {
  set inst [lindex $entry 1]
  set kind [spare::kind_of [$inst getName]]
  foreach iterm [spare::signal_iterms $inst in] {
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin in {SI SE CLK}} continue
    if {$kind eq "flop" && $pin ne "D"} continue
    if {![dict exists $connected "[$inst getName]/$pin"]} {
      error "metal_eco: the change leaves $name/$pin ([$inst getName]) on its tie"
    }
  }
}

# the spare logic cells, the tie cells and their nets stay dont_touch for later stages
foreach inst [$block getInsts] {
  if {![spare::is_spare $inst]} continue
  set kind [spare::kind_of [$inst getName]]
  if {[spare::logic_kind $kind] || $kind in {tielo tiehi}} {
    $inst setDoNotTouch 1
  }
  if {$kind in {tielo tiehi}} {
    foreach iterm [spare::signal_iterms $inst out] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# nothing moved, added, removed or resized
set after_places [cell_places]
if {[dict size $after_places] != [dict size $before_places]} {
  error "metal_eco: the layout had [dict size $before_places] cells and has [dict size $after_places]"
}
dict for {name place} $after_places {
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne $place} {
    error "metal_eco: $name changed: [expr {[dict exists $before_places $name] ? [dict get $before_places $name] : {new}}] -> $place"
  }
}

set changed {}
set after_nets [net_records $after_places]
dict for {name record} $after_nets {
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $record} {
    lappend changed $name
  }
}
dict for {name record} $before_nets {
  if {![dict exists $after_nets $name]} {
    error "metal_eco: net $name is gone"
  }
}
puts "metal_eco: [dict size $new_cells] new cells, $changes connections made or broken, [llength $changed] nets changed"

if {![llength $changed]} {
  puts "metal_eco: the change is in the layout already, which goes on unchanged"
  write_db $::env(METAL_ECO_OUTPUT)
  set handle [open $::env(METAL_ECO_OUTPUT).nets w]
  close $handle
  exit 0
}

# reroute the changed nets, every other net held (flow/eco_reroute.tcl)
foreach name $changed {
  destroy_wire $name
}
global_route -end_incremental
set route_dir $::env(OBJECTS_DIR)/metal_eco_route
file mkdir $route_dir
set bin [ord::microns_to_dbu 5.0]
set margin [ord::microns_to_dbu 1.0]
set rerouted [reroute $changed $route_dir [binned_instances $bin] $bin $margin]
check_antennas -report_file $::env(REPORTS_DIR)/7_metal_eco_antennas.log

set final_places [cell_places]
dict for {name place} $final_places {
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne $place} {
    error "metal_eco: the reroute changed cell $name"
  }
}
write_db $::env(METAL_ECO_OUTPUT)
set handle [open $::env(METAL_ECO_OUTPUT).nets w]
puts $handle [join $rerouted \n]
close $handle
puts "metal_eco: [llength $rerouted] nets rerouted with every other net held: [lsort $rerouted]"
