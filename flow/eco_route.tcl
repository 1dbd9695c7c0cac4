# ECO reroute in a scratch session: the nets that the ECO changed are routed, and every other
# net is held as it is
#
# The ECO writes its patched layout as DEF. Here every net that is not to be rerouted becomes a
# special net whose wires are special wires, which the detailed router keeps as fixed shapes, so
# that it routes only the changed nets and their neighbours and cannot move anything else. The
# routed nets' wiring is written out as DEF, which the ECO session encodes into its own database
# (flow/eco.tcl).
#
# Why a scratch session: the ECO's own session let the router rip up and reroute untouched nets
# over the whole die (12 minutes a pass, DRT-1231 on pins it had not been asked to route, and 15
# shorts left after 44 passes in run 13). Run on the ECO's database itself, with its access points
# from the main route, this routing crashed as the router wrote its access points back; read from
# DEF it does not.
#
# Inputs (environment): ECO_ROUTE_DEF, ECO_ROUTE_GUIDES (guides of the nets to route only),
# ECO_ROUTE_NETS (a file with one net name a line), ECO_ROUTE_WIRES (DEF out), ECO_ROUTE_SHAPES
# (each routed net's shapes in short, out), ECO_ROUTE_DRC,
# ECO_ROUTE_THREADS, and the flow's TECH_LEF, SC_LEF and ADDITIONAL_LEFS.

source [file join [file dirname [file normalize [info script]]] eco_wires.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_ROUTE_NETS)]
set route_nets [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_route: net $name is not in the design"
  }
  dict set route_nets $name 1
}
close $handle

set patches [def_patches $::env(ECO_ROUTE_DEF)]

# held nets
set tech [[ord::get_db] getTech]
set held 0
set segments 0
set vias 0
set patch_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
        incr vias
      } else {
        lassign $shape kind layer x_low y_low x_high y_high
        odb::dbSBox_create $swire $layer $x_low $y_low $x_high $y_high NONE
        incr segments
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x_low y_low x_high y_high
        odb::dbSBox_create $swire [$tech findLayer $layer] $x_low $y_low $x_high $y_high NONE
        incr patch_count
      }
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
  incr held
}
puts "eco_route: [dict size $route_nets] nets to route; $held nets held as $segments segments, $vias vias and\
  $patch_count patches"

read_guides $::env(ECO_ROUTE_GUIDES)
set_thread_count $::env(ECO_ROUTE_THREADS)
# The caller reads the count of violations, and any DRT-1231, from this session's log.
# A violation that the router cannot clear in 16 passes is, on run 13's layout, one against held
# wiring (the late-branch study's second attempt ended at pass 64 as it stood at pass 13), and the
# ECO then reroutes the held net of each such violation as well.
# The DEF carries no routing layers, so the router is held to the flow's signal layers here. Without
# them run 35's ECO routed net9915 onto M8, one of the supply layers, which sign-off's routing check
# failed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 16 -verbose 1

# routed wiring
# The held nets are removed, so that the DEF that this session writes has only the routed nets in
# its NETS section; the ECO session encodes their wiring from it as the DEF reader would, and
# compares each net's shapes with those written here.
set handle [open $::env(ECO_ROUTE_SHAPES) w]
dict for {name unused} $route_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    close $handle
    error "eco_route: net $name has no wire after routing"
  }
  puts $handle [list $name {*}[wire_summary $wire]]
}
close $handle
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
write_def $::env(ECO_ROUTE_WIRES)
puts "eco_route: wiring of [dict size $route_nets] nets written"
