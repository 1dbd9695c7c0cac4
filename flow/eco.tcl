# ECO on the routed database: clock leaf splits and repair on extracted parasitics, then reroute
#
# The ECO runs in rounds (flow/flow.mk). The first reads the router's layout and its extraction,
# mends the port registers, splits clock leaves and repairs timing. Each later round reads the
# layout that the round before wrote, extracted again, and repairs only what that extraction still
# misses: a rerouted net is estimated from its placement while it is repaired, and in run 15 that
# estimate read a setup endpoint 12.7 ps earlier than the extraction of its routed wiring.

source $::env(SCRIPTS_DIR)/util.tcl
set ::eco_dir [file dirname [file normalize [info script]]]
source $::eco_dir/eco_wires.tcl
source $::eco_dir/spare_cells.tcl
source $::eco_dir/eco_reroute.tcl

# libraries
# Clock-pin slew is judged at the typical corner, so the ECO loads it beside slow and fast.
source $::env(PLATFORM_TCL)
set ::corners {slow fast typical}
set corners $::corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

set round $::env(ECO_ROUND)
set ::eco_stem 5_5_eco_$round
puts "eco: round $round on $::env(ECO_INPUT_DB) with $::env(ECO_INPUT_SPEF)"
read_db $::env(ECO_INPUT_DB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# fill
# The detailed placer fills a gap beside an SLVT cell with SLVT fillers and stops without them
# (DPL-0050, "No fillers found for SLVTN", in the first run of the swap below). The platform lists
# them once ASAP7_USE_VT names SLVT.
set fill_cells $::env(FILL_CELLS)
if {![llength [lsearch -all -glob $fill_cells *_ASAP7_75t_SL]]} {
  error "eco: no SLVT filler among FILL_CELLS ($fill_cells): run the ECO with ASAP7_USE_VT = LVT SLVT"
}

# clock tree threshold voltage
# The tree stage gives the clk tree SLVT (flow/post_cts.tcl). Any LVT buffer or gate that has
# joined the tree since takes its SLVT twin here (flow/eco_vt.tcl), before the parasitics and the
# SDC are read, so that the port budgets count from the new mean arrival. The twin has the LVT
# cell's outline and pins, so the swap reroutes nothing, and the nets on these cells count as
# unchanged below. The repair below does not use SLVT (DONT_USE_CELLS).
source $::eco_dir/eco_vt.tcl
set vt_counts [clock_tree_to_slvt clk]
puts "eco: [count_total $vt_counts] clk tree cells take their SLVT twins ([dict size $vt_counts] masters: $vt_counts)"

# parasitics
# The kit has one rule set, so each corner reads the same extraction.
foreach corner $corners {
  log_cmd read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}

# Port budgets count from the mean clock arrival, so the SDC is read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(PCU_SDC)

proc corner_scenes {corner} {
  set keys(-corner) $corner
  return [sta::parse_scenes_or_all keys]
}

proc typical_slew {pin} {
  set scenes [corner_scenes typical]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
    }
  }
  return $worst
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  return $pins
}

proc report_misses {stage} {
  set setup [worst_slack -corner slow -max]
  set hold [worst_slack -corner fast -min]
  set slew_pins [sta::max_slew_violation_count]
  set clock_pins 0
  set worst_clock 0.0
  foreach iterm [register_clock_pins] {
    set slew [typical_slew [sta::find_pin [$iterm getName]]]
    set worst_clock [expr {max($worst_clock, $slew)}]
    if {$slew > $::env(ECO_CLOCK_SLEW_PS)} {
      incr clock_pins
    }
  }
  puts [format "eco %s: setup %.1f ps (slow), hold %.1f ps (fast), %d slew misses, %d clock pins over %s ps at typical (worst %.1f ps)" \
    $stage $setup $hold $slew_pins $clock_pins $::env(ECO_CLOCK_SLEW_PS) $worst_clock]
}

# The number of rerouted nets goes to a file of its own, which flow/flow.mk reads to decide
# whether another round is needed.
proc write_changed {count} {
  set handle [open $::env(ECO_OUTPUT_DB).rerouted w]
  puts $handle $count
  close $handle
  puts "eco: round $::round rerouted $count nets"
}

# power by threshold voltage
# Every LVT logic cell and register whose setup slack at SS is at least a pass's floor takes its
# RVT twin (flow/eco_setup_vt.tcl), floor by floor, and the twins that bring a path under the
# margin go back. Like the swaps below it moves no cell and changes no wire. In run 23 the
# registers and logic took 44 of the block's 66 mW of standard-cell power, and an RVT cell takes
# about 6% less internal power than its LVT twin.
# The first round does this alone, since a later round would only try the twins that it took back.
source $::eco_dir/eco_setup_vt.tcl
if {$round == 1} {
  set power_vt [power_to_rvt slow $::env(ECO_POWER_FLOORS) $::env(ECO_POWER_MARGIN) fast $::env(ECO_RVT_HOLD_MARGIN)]
  puts "eco: [count_total $power_vt] cells with at least $::env(ECO_POWER_MARGIN) ps of setup slack left take their\
    RVT twins ([dict size $power_vt] masters)"
  read_sdc $::env(PCU_SDC)
}

# setup by threshold voltage
# The logic cells on paths under the margin take their SLVT twins (flow/eco_setup_vt.tcl). That
# moves no cell and changes no wire, so the extraction still holds, nothing is rerouted, and the
# margin is kept at sign-off. The repair below then finds little or nothing to do. Every round
# does this, since it never reopens the layout.
set setup_vt [paths_to_twins setup slow $::env(ECO_VT_MARGIN) $::env(ECO_VT_HOLD_FLOOR) 5]
puts "eco: [count_total $setup_vt] logic cells on paths under $::env(ECO_VT_MARGIN) ps take their SLVT twins\
  ([dict size $setup_vt] masters: $setup_vt)"

# After such swaps on run 19's layout, OpenSTA's worst slack read -403.8 ps at SS where every path
# and pin read 27.3 ps or more, until the SDC was read again.
read_sdc $::env(PCU_SDC)

# hold by threshold voltage
# Likewise the logic cells on paths under the hold margin at FF take their slower RVT twins, unless
# their setup slack at SS is under the floor. Run 21 signed off with 1.5 ps of hold at FF after the
# tree stage had repaired hold to 12 ps.
set hold_vt [paths_to_twins hold fast $::env(ECO_RVT_HOLD_MARGIN) $::env(ECO_RVT_SETUP_FLOOR) 5]
puts "eco: [count_total $hold_vt] logic cells on paths under $::env(ECO_RVT_HOLD_MARGIN) ps of hold take their RVT twins\
  ([dict size $hold_vt] masters: $hold_vt)"
read_sdc $::env(PCU_SDC)

# slew after the swaps (flow/eco_setup_vt.tcl)
set slew_back [slew_take_back]
puts "eco: $slew_back cells over a slew limit take their LVT cells back"

report_misses before
# A cell that only took its twin of another threshold voltage after this point (a port register's
# RVT twin or a moved clock gate's SLVT twin, flow/eco_ports.tcl) keeps its outline, pins and place,
# so its nets and neighbours are not rerouted for it: places are compared by footprint.
proc footprint_place {inst} {
  set place [cell_place $inst]
  lset place 0 [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $place 0] _ASAP7_75t]
  return $place
}
proc footprint_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [footprint_place $inst]
  }
  return $places
}
set before_places [footprint_places]
set before [net_records $before_places]

remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# Untouched nets keep their extracted parasitics, and each net that the repair changes is
# estimated from its placement.
est::set_parasitics_src placement

# port registers, late branches and clock leaves are mended in the first round only
if {$round == 1} {
  # port registers
  source [file join [file dirname [info script]] eco_ports.tcl]

  # clock leaf splits
  # post_cts hangs each memory's clock pin on the leaf net nearest to it, and where the pin's
  # 25 fF and the wire out to the memory slow the edge at that leaf's registers, the registers
  # move behind a buffer of their own at their centre. The memory keeps the leaf driver, so its
  # paths stay as they were. The registers are clocked a buffer later, and the repair below
  # takes whatever hold that costs.
  set leaf_nets {}
  foreach iterm [register_clock_pins] {
    if {[typical_slew [sta::find_pin [$iterm getName]]] > $::env(ECO_CLOCK_SLEW_PS)} {
      set net [$iterm getNet]
      if {$net ni $leaf_nets} {
        lappend leaf_nets $net
      }
    }
  }
  foreach net $leaf_nets {
    set loads {}
    set registers {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_register $inst]} {
        lappend registers $iterm
        lappend loads [sta::find_pin [$iterm getName]]
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
    }
    set count [llength $loads]
    set centre [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    set leaf_name [$net getName]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $leaf_name] -load_pins $loads \
      -location $centre -buffer_name eco_clkbuf -net_name eco_clknet
    set split [[[lindex $registers 0] getNet] getName]
    foreach name [list $leaf_name $split] {
      est::estimate_parasitic_net [get_nets $name]
    }
    puts "eco: $count registers of $leaf_name on $split at $centre um"
  }

  # The buffers that this round added to the clk tree take SLVT too.
  set vt_counts [clock_tree_to_slvt clk]
  puts "eco: [count_total $vt_counts] clk tree cells added in this round take their SLVT twins"
}

# repair
# The first round repairs setup to its margin. A later round repairs it only where the new
# extraction misses, so that a round whose layout meets timing changes nothing.
log_cmd repair_design
if {$round == 1 || [worst_slack -corner slow -max] < 0} {
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
} else {
  puts "eco: setup is met at the slow corner, so it is not repaired"
}
# Hold is repaired, with its margin, only where it misses: in run 12 the routed layout met hold
# by 4.6 ps at FF, and a margin of 5 ps on its own would have reopened the layout for it.
if {[worst_slack -corner fast -min] < 0} {
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
} else {
  puts "eco: hold is met at the fast corner, so it is not repaired"
}
report_misses repaired

# placement
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_places $name] &&
      [dict get $before_places $name] eq [footprint_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of changed nets
set changed {}
dict for {name record} [net_records [footprint_places]] {
  if {![dict exists $before $name] || [dict get $before $name] ne $record} {
    lappend changed $name
  }
}
set changed_count [llength $changed]
if {$changed_count == 0} {
  puts "eco: the repair changed nothing, so the routed layout goes on unchanged"
  log_cmd global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement
  spare::check "ECO round $round"
  write_db $::env(ECO_OUTPUT_DB)
  write_changed 0
  exit 0
}

# nets beside each new, moved or resized cell
# A new or moved cell can take the access of a neighbour's pin, or land under another net's
# wires, and the reroute below holds every net that it does not route. So the nets of the cells
# within 0.2 um of each such cell, and the nets whose wires on M1 and M2 come within 0.1 um of it,
# are rerouted as well. Around a pin that the router finds without access, the nets of the cells
# within 1 um are. With 1 um around each cell, 60 hold buffers brought 1,204 nets beside them.
set bin [ord::microns_to_dbu 5.0]
set beside [ord::microns_to_dbu 0.2]
set margin [ord::microns_to_dbu 1.0]
set spacing [ord::microns_to_dbu 0.1]

set bins [binned_instances $bin]
set near {}
set boxes {}
dict for {name place} [footprint_places] {
  if {[dict exists $before_places $name] && [dict get $before_places $name] eq $place} continue
  set box [[$block findInst $name] getBBox]
  lappend near {*}[insts_near $bins $bin $beside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend boxes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
}
set neighbours [nets_of_insts [lsort -unique $near]]
set crossing [nets_over $boxes $bin]
set changed [lsort -unique [concat $changed $neighbours $crossing]]
foreach name $changed {
  destroy_wire $name
}
puts "eco: [llength $changed] nets to reroute: $changed_count changed, [llength $neighbours] beside\
  [llength $boxes] new or moved cells, [llength $crossing] with wires over them"
log_cmd global_route -end_incremental

# detailed route with every other net held
# The router runs in a scratch session (flow/eco_route.tcl) on this layout written as DEF, with
# every net but those to reroute held as fixed special wiring. In the ECO's own session the
# router reworked untouched nets over the whole die: 12 minutes a pass, DRT-1231 on a pin of a
# net it was not asked to route, and in run 13 15 shorts left after 44 passes. A route that ends
# with violations, or whose count the scratch session's log does not give, stops the ECO.
set route_dir $::env(OBJECTS_DIR)/eco_route_$round
file mkdir $route_dir

set rerouted [reroute $changed $route_dir $bins $bin $margin]
set before_antennas [net_records [cell_places]]
set before_antenna_places [cell_places]
if {[repair_antennas]} {
  set diode_nets {}
  dict for {name record} [net_records [cell_places]] {
    if {![dict exists $before_antennas $name] || [dict get $before_antennas $name] ne $record} {
      lappend diode_nets $name
    }
  }
  puts "eco: antenna repair changed [llength $diode_nets] nets, which are rerouted"
  foreach name $diode_nets {
    destroy_wire $name
  }
  reroute $diode_nets $route_dir [binned_instances $bin] $bin $margin
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_${round}_antennas.log

# fill
filler_placement $fill_cells
global_connect
check_placement
spare::check "ECO round $round"
write_db $::env(ECO_OUTPUT_DB)
write_changed [llength $rerouted]
