# Clock tree preparation: the compute clock's own distribution down to the leaf gates

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# The spare modules' clock gates stay as placed and drive their two flops without a tree. Each hangs
# on the nearest tap once the taps are built, without a leaf unit of its own (flow/spare_cells.tcl).
source [file join [file dirname [info script]] spare_cells.tcl]
spare::check "placement, before the clock tree"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_cell {master name input x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  place_cell $cell $x $y
  return $output
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# root buffers at the clock pins
# The ports are specified with a small driver, so a buffer sits at each clock pin.
proc pin_site {port} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set inset [ord::microns_to_dbu 1.08]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - 4 * $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - 2 * $inset, ([$box yMin] + [$box yMax]) / 2))}]
  list $x $y
}

foreach port_name {clk hclk} {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  lassign [pin_site $port] x y
  set root($port_name) [add_cell BUFx16f_ASAP7_75t_L ${port_name}_root $port_net $x $y]
  move_loads $loads $root($port_name)
  puts "clock_tree: $port_name root buffer at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) drives [llength $loads] loads"
}

# sections of the compute clock
# Every clk load hangs below the root or below one of the three coarse gates. A load's section
# is the gate above it, or free.
set coarse_gates {u_vertex_clock_gate.u_icg u_cull_clock_gate.u_icg u_output_clock_gate.u_icg}
set section_nets [dict create free $root(clk)]
foreach gate_name $coarse_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock_tree: no coarse gate $gate_name"
  }
  dict set section_nets $gate_name [[$gate findITerm GCLK] getNet]
}

# Balanced groups: a set larger than the limit, or one of at least twice the floor that is wider
# than the span in x or y, is split at its median across its longer side, and each half again, so
# that groups are compact and of nearly equal size. The floor keeps a sparse group from being cut
# down to single sinks, which are clocked early, but not one wider than twice the span: in run 12
# leaf copies of four and five registers spread over 69 x 61 um and 8.5 x 117 um, and their
# registers' clock pins were the slowest at sign-off (88.9 and 83.5 ps at TT).
proc bisect_groups {iterms limit span floor} {
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[centre_of [list $iterm]]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && ([llength $iterms] < 2 * $floor || max($width, $height) <= $span) &&
      ([llength $iterms] < 2 || max($width, $height) <= 2 * $span)} {
    return [list $iterms]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set pieces [expr {max(2, ([llength $iterms] + $limit - 1) / $limit)}]
  set half [expr {([llength $iterms] * ($pieces / 2)) / $pieces}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  concat [bisect_groups $first $limit $span $floor] [bisect_groups $second $limit $span $floor]
}

# leaf gates
# In run 09 a leaf gate's registers spread over up to 60 x 130 um, and the builder put a tree four
# levels deep below it. Each leaf gate is now copied once for every group of at most twenty of its
# registers within 20 um, and each copy sits at the centre of its group and drives it without a
# tree. Synthesis gives the leaf gates the smallest clock gate, so they are taken to ICGx3, and to
# ICGx5 above ten registers or where the group is wider than the span. In run 10, with square groups
# of up to 16 registers, 23 clock pins were over the 60 ps slew limit at TT once routed (73.6 ps),
# and groups of one to sixteen registers spread the arrivals. In run 12 the 20 pins over the limit
# were on ICGx3 copies whose few registers lay up to 69 um apart. Run 23 had groups of ten, ICGx5
# above six registers and SLVT gates, and its 1,327 leaf gates took 9.2 mW of the tree's 13.3. Every
# leaf gate clocks the whole cycle whatever its group's size, and an LVT ICGx3 drives 12 fF at TT in
# 30 ps with 34 ps of slew. In a tree-stage study groups of twenty left 879 leaf gates and the worst
# clock pin at 41.3 ps at TT.
set ::leaf_limit 20
set ::leaf_span [ord::microns_to_dbu 20.0]
set ::region_limit 7
set ::region_span [ord::microns_to_dbu 30.0]
set ::tap_limit 12
set ::delay_buffer BUFx4f_ASAP7_75t_L
set direct_gates {}
proc needs_strong_gate {group} {
  set xs {}
  set ys {}
  foreach iterm $group {
    lassign [centre_of [list $iterm]] x y
    lappend xs $x
    lappend ys $y
  }
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  expr {[llength $group] > 10 || $extent > $::leaf_span}
}
set larger_gate [$db findMaster ICGx3_ASAP7_75t_L]
set strong_gate [$db findMaster ICGx5_ASAP7_75t_L]
set leaf_gates {}
set clone_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L" || [spare::is_spare $inst]} continue
  $inst swapMaster $larger_gate
  set output [[$inst findITerm GCLK] getNet]
  set loads {}
  set macros 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_register [$iterm getInst]]} {
      lappend loads $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    }
  }
  lappend leaf_gates $inst
  if {$macros || [llength $loads] == 0} continue

  # A gate nested below this one stays on the original.
  set groups [bisect_groups $loads $::leaf_limit $::leaf_span 4]
  place_cell $inst {*}[centre_of [lindex $groups 0]]
  lappend direct_gates $inst
  set copy 1
  if {[needs_strong_gate [lindex $groups 0]]} {
    $inst swapMaster $strong_gate
  }
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [expr {[needs_strong_gate $group] ? $strong_gate : $larger_gate}] "[$inst getName]_clone_$copy"]
    set clone_output [odb::dbNet_create $block "[$inst getName]_clone_clock_$copy"]
    $clone_output setSigType CLOCK
    foreach pin {ENA SE CLK} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_output
    move_loads $group $clone_output
    place_cell $clone {*}[centre_of $group]
    lappend leaf_gates $clone
    lappend direct_gates $clone
    incr copy
    incr clone_count
  }
}
puts "clock_tree: [llength $leaf_gates] leaf gates on ICGx3, $clone_count of them copies"

# memory gates
# Each record bank gate clocks two macros, one in the north pair and one in the south pair, about
# 100 um apart. The gate is copied so that every macro has a gate of its own beside its clock pin.
proc beside_pin {iterm} {
  set box [$iterm getBBox]
  list [expr {[$box xMin] - [ord::microns_to_dbu 2.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set memory_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  set macros_only 1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macros_only 0
    }
  }
  if {[llength $loads] == 0 || !$macros_only} continue
  # A record macro's clock pin is about 25 fF, which the synthesized ICGx2 drove in 95 ps at SS.
  # An ICGx8DC drives it in 28.0 ps against ICGx5's 42.1 ps (SLVT views, SS), which would clock the
  # banks about 14 ps earlier and spare write-data hold buffers, but its enable needs 20 to 30 ps
  # more setup. In a trial the enables, which follow rast_ready, became the worst setup endpoint
  # at global route (-0.5 ps), for 228 hold buffers and 0.05 mW fewer at the tree stage.
  $inst swapMaster $strong_gate
  set gate_name [$inst getName]
  set copy 0
  foreach iterm [lrange $loads 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] "${gate_name}_copy_$copy"]
    set clone_output [odb::dbNet_create $block "${gate_name}_gated_clock_$copy"]
    $clone_output setSigType CLOCK
    foreach pin {ENA SE CLK} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_output
    move_loads [list $iterm] $clone_output
    place_cell $clone {*}[beside_pin $iterm]
    lappend memory_gates $clone
    incr copy
  }
  place_cell $inst {*}[beside_pin [lindex $loads 0]]
  lappend memory_gates $inst
  puts "clock_tree: memory gate $gate_name beside [[[lindex $loads 0] getInst] getName], $copy copies"
}

# leaf units
# Below the regional gates every clk register sits exactly one cell down: a leaf gate, or for the
# registers without one a BUFx12 for each group of them. A memory clock pin gets one BUFx12 beside
# it, and a record bank gate hangs on the regional cell itself, so that each memory, like each
# register, is one cell below its regional cell. Run 19 had two BUFx12 ahead of a memory pin and one
# ahead of a bank gate, and clocked the memories 20 to 50 ps after the registers beside them at SS.
set ::units [dict create]
set ::spare_clock_pins {}
proc add_unit {section iterm kind} {
  dict lappend ::units $section [list $iterm $kind]
}
dict for {section net} $section_nets {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $inst]} {
      lappend registers $iterm
    } elseif {[$inst getName] in $coarse_gates} {
      continue
    } elseif {[spare::is_spare $inst]} {
      lappend ::spare_clock_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
      add_unit $section $iterm [expr {$inst in $memory_gates ? "bank" : "gate"}]
    } elseif {[$master isBlock]} {
      add_unit $section $iterm memory
    } else {
      error "clock_tree: [$inst getName] ([$master getName]) on the $section clock is no register, gate or memory"
    }
  }
  foreach iterm $registers {
    $iterm disconnect
  }
  set index 0
  foreach group [bisect_groups $registers $::leaf_limit $::leaf_span 4] {
    set name "clk_[string map {. _ {\[} _ {\]} _} $section]_group_$index"
    lassign [centre_of $group] x y
    set group_net [odb::dbNet_create $block ${name}_clock]
    $group_net setSigType CLOCK
    foreach iterm $group {
      $iterm connect $group_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] $name]
    [$buffer findITerm Y] connect $group_net
    place_cell $buffer $x $y
    # A group without a leaf gate gets a small buffer ahead of its own, which stands in for the
    # leaf gate's delay. In run 11, which left this out on the free clock, free registers were
    # clocked 48 ps ahead of the mean at SS, and paths from rast_ready into them missed setup by
    # 16 ps before routing.
    set first [odb::dbInst_create $block [$db findMaster $::delay_buffer] ${name}_first]
    set first_net [odb::dbNet_create $block ${name}_first_clock]
    $first_net setSigType CLOCK
    [$first findITerm Y] connect $first_net
    [$buffer findITerm A] connect $first_net
    place_cell $first $x $y
    add_unit $section [$first findITerm A] group
    incr index
  }
}

# distribution
# The compute clock runs from the root buffer at its pin on the south edge straight to a BUFx24 at
# the centre of the core, then over two levels of four BUFx24 each: one at the centre of each
# quadrant, and below each of those one at the centre of each quarter of the quadrant, which are
# the 16 taps. In each region, copies of the coarse gates, and a BUFx4f and a BUFx12 for the free
# clock, drive at most seven leaf units each within 30 um. Every register is so the same number of
# gate levels from the pin, and the builder builds nothing on clk. Run 10's tree had a buffer
# midway to the centre and four levels of two, 449.5 ps of insertion at SS: each BUFx24 level cost
# 35 to 48 ps at SS, and the wire of a four-way level less than a second level.
set core_x [$core xMin]
set core_y [$core yMin]
set width [expr {[$core xMax] - $core_x}]
set height [expr {[$core yMax] - $core_y}]
set centre_x [expr {$core_x + $width / 2}]
set centre_y [expr {$core_y + $height / 2}]
set hub [add_cell BUFx24_ASAP7_75t_L clk_hub $root(clk) $centre_x $centre_y]

set level [list [list $hub $centre_x $centre_y]]
set step_x [expr {$width / 4}]
set step_y [expr {$height / 4}]
for {set depth 0} {$depth < 2} {incr depth} {
  set next {}
  foreach node $level {
    lassign $node net x y
    foreach side_y {-1 1} {
      foreach side_x {-1 1} {
        set child_x [expr {$x + $side_x * $step_x}]
        set child_y [expr {$y + $side_y * $step_y}]
        set child [add_cell BUFx24_ASAP7_75t_L clk_h${depth}_[llength $next] $net $child_x $child_y]
        lappend next [list $child $child_x $child_y]
      }
    }
  }
  set step_x [expr {$step_x / 2}]
  set step_y [expr {$step_y / 2}]
  set level $next
}

# The trunk nets, from the root to the quadrant buffers, are the longest on the clock (150 um from
# the pin to the centre, about 100 um from the centre to each quadrant) and carry every register's
# edge. They are routed at twice the spacing. Run 11 gave them twice the width as well, which halves
# their resistance, but every routing layer of the kit takes rectangles only, and the router left
# about 30 violations at the trunk's vias and corners that it could not clear.
create_ndr -name pcu_clock_trunk -spacing *2
set trunk_nets [list $root(clk) $hub]
for {set index 0} {$index < 4} {incr index} {
  lappend trunk_nets [[[$block findInst clk_h0_$index] findITerm Y] getNet]
}
foreach net $trunk_nets {
  assign_ndr -ndr pcu_clock_trunk -net [$net getName]
}
puts "clock_tree: [llength $trunk_nets] trunk nets at twice the spacing"

# taps by region, numbered west to east and south to north
set taps [lrepeat 16 ""]
foreach node $level {
  lassign $node net x y
  set column [expr {4 * ($x - $core_x) / $width}]
  set row [expr {4 * ($y - $core_y) / $height}]
  lset taps [expr {4 * $row + $column}] $net
}

# regional gates
proc tap_of {iterm} {
  upvar core_x core_x core_y core_y width width height height
  lassign [centre_of [list $iterm]] x y
  set column [expr {min(3, max(0, 4 * ($x - $core_x) / $width))}]
  set row [expr {min(3, max(0, 4 * ($y - $core_y) / $height))}]
  expr {4 * $row + $column}
}

set regional_gates 0
set leaf_units 0
set leaf_nets {}
dict for {section members} $::units {
  set by_tap [dict create]
  foreach unit $members {
    dict lappend by_tap [tap_of [lindex $unit 0]] $unit
  }
  set groups {}
  dict for {tap region} $by_tap {
    set pins [lmap unit $region {lindex $unit 0}]
    foreach pin_group [bisect_groups $pins $::region_limit $::region_span 2] {
      lappend groups [list $tap [lmap pin $pin_group {lindex $region [lsearch -exact $pins $pin]}]]
    }
  }
  set index 0
  foreach entry $groups {
    lassign $entry tap region
    set pins [lmap unit $region {lindex $unit 0}]
    lassign [centre_of $pins] x y
    set name "clk_[string map {. _ {\[} _ {\]} _} $section]_region_$index"
    incr index
    if {$section eq "free"} {
      # A BUFx4f and a BUFx12 stand in for the coarse gate's copy. Run 10 had two BUFx12, which
      # made the free regions about 30 ps later than the gated ones at SS, and a single BUFx12
      # left the output registers' leaves, on the free clock, 45 ps early in a study.
      set first [add_cell $::delay_buffer ${name}_first [lindex $taps $tap] $x $y]
      # A free region that drives leaf gates gets a second BUFx4f. Those are the output
      # registers' gates, whose enable follows rast_ready, 400 ps into the cycle, along the east
      # edge; in run 11 they took the clock 60 ps ahead of the registers' mean at SS and their
      # gating checks missed by 16 ps before routing.
      if {[lsearch -index 1 -exact $region gate] >= 0} {
        set first [add_cell $::delay_buffer ${name}_second $first $x $y]
      }
      set region_net [add_cell BUFx12_ASAP7_75t_L $name $first $x $y]
    } else {
      set original [$block findInst $section]
      set gate [odb::dbInst_create $block [$db findMaster ICGx5_ASAP7_75t_L] $name]
      set region_net [odb::dbNet_create $block ${name}_clock]
      $region_net setSigType CLOCK
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      [$gate findITerm CLK] connect [lindex $taps $tap]
      [$gate findITerm GCLK] connect $region_net
      place_cell $gate $x $y
    }
    incr regional_gates
    foreach unit $region {
      lassign $unit iterm kind
      set unit_name "clk_[string map {. _ {\[} _ {\]} _ / _} [$iterm getName]]"
      if {$kind eq "memory"} {
        lassign [beside_pin $iterm] pin_x pin_y
        move_loads [list $iterm] [add_cell BUFx12_ASAP7_75t_L ${unit_name}_0 $region_net $pin_x $pin_y]
      } elseif {$kind eq "bank"} {
        move_loads [list $iterm] $region_net
      } else {
        move_loads [list $iterm] $region_net
        if {$kind eq "gate" && [$iterm getInst] ni $direct_gates} {
          lappend leaf_nets [[[$iterm getInst] findITerm GCLK] getNet]
        }
        incr leaf_units
      }
    }
  }
}
foreach gate_name $coarse_gates {
  set gate [$block findInst $gate_name]
  set output [[$gate findITerm GCLK] getNet]
  if {[llength [$output getITerms]] > 1} {
    error "clock_tree: $gate_name still has loads"
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $output
}
puts "clock_tree: [llength $taps] taps, $regional_gates regional gates and buffers, $leaf_units leaf units"

# heavy taps
# A tap with more than twelve regional cells is split in two: the tap's BUFx24 moves to the centre
# of one half and a second BUFx24 on the same quadrant net drives the other. In run 12 the taps
# drove 2 to 25 cells over up to 41 x 54 um, the regional gates' clock pins on the heaviest read
# 85 ps of slew at TT, and the taps' loads were the spread that the tree's skew was left with. In
# a tree-stage study nine taps split, and the clk registers' arrivals at SS went from 335.0 to
# 423.6 ps to 339.4 to 407.0 ps.
set split_taps 0
for {set tap 0} {$tap < 16} {incr tap} {
  set net [lindex $taps $tap]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $::tap_limit} continue
  set halves [bisect_groups $loads [expr {([llength $loads] + 1) / 2}] [ord::microns_to_dbu 1000.0] 1]
  set driver [[net_driver $net] getInst]
  place_cell $driver {*}[centre_of [lindex $halves 0]]
  set input [[$driver findITerm A] getNet]
  set second [add_cell BUFx24_ASAP7_75t_L [$driver getName]_second $input {*}[centre_of [lindex $halves 1]]]
  move_loads [lindex $halves 1] $second
  incr split_taps
}
puts "clock_tree: $split_taps taps of more than $::tap_limit loads split in two"

# spare clock gates on the nearest tap
# Each spare clock gate hangs on the nearest tap buffer once the heavy taps are split, so that no
# regional buffer, and no port register below one, takes its load. In a tree-stage study, spare clock
# gates as leaf units of their own took 13 more free regions, a BUFx4f and a BUFx12 each, and the
# tree's buffers 0.37 mW more at full load than run 25's; on the nearest free regional buffer they
# took 0.13 mW more, and 31 port registers were left more than 25 ps from the mean, against one.
set tap_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_h1_\d+(_second)?$} [$inst getName]]} {
    lassign [centre_of [list [$inst findITerm Y]]] x y
    lappend tap_nets [list [[$inst findITerm Y] getNet] $x $y]
  }
}
foreach iterm $::spare_clock_pins {
  lassign [centre_of [list $iterm]] x y
  set best ""
  foreach tap $tap_nets {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "clock_tree: no tap for the spare clock gate [[$iterm getInst] getName]"
  }
  move_loads [list $iterm] [lindex $best 1]
}
puts "clock_tree: [llength $::spare_clock_pins] spare clock gates on the nearest of [llength $tap_nets] tap buffers"

# nets for the builder
# The builder builds the fabric clock's tree down to its gates, and on clk only below a gate that
# drives more than registers. Each hclk gate copy drives its registers without a tree, as on clk:
# in run 23 the builder put two BUFx24 below every hclk gate, and the gated registers were 79 ps
# after the ungated ones at SS.
set fabric_nets [list $root(hclk)]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $root(hclk) && $inst ni $direct_gates} {
    lappend fabric_nets [[$inst findITerm GCLK] getNet]
  }
}
set builder_nets [lsort -unique [lmap net [concat $leaf_nets $fabric_nets] {$net getName}]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $builder_nets]]
puts "clock_tree: the builder builds [llength $builder_nets] nets"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
