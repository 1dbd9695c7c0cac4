# Scan chains stitched by placement, one set of chains per clock domain

# This runs on the globally placed database, ahead of repair_design, so that the scan wires are
# buffered with the rest. Each scan flop's clock is traced back to its port through clock gates
# and buffers. The chains of a domain take vertical strips of equal flop count, west to east. A
# chain climbs the west half of its strip and comes down the east half, so that both its ends
# lie near the scan ports on the south edge.
set block [ord::get_db_block]
set db [ord::get_db]

# The spare modules are placed first; their flops stand on no chain (flow/spare_cells.tcl).
source [file join [file dirname [info script]] spare_cells.tcl]
spare::create

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {net} {
  global clock_source_of
  set start [$net getName]
  if {[info exists clock_source_of($start)]} {
    return $clock_source_of($start)
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_source_of($start) [[lindex $bterms 0] getName]
      return $clock_source_of($start)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master [$inst getName]"
    }
  }
  error "scan_stitch: clock of [$net getName] not found within 32 cells"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [spare::is_spare $inst]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  lassign [center $inst] x y
  dict lappend flops $domain [list $x $y $inst]
}
set domains [lsort [dict keys $flops]]
if {$domains ne {clk hclk}} {
  error "scan_stitch: scan flops on clocks {$domains}, expected clk and hclk"
}

# chains per domain
# The fabric domain has about a twentieth of the flops and takes one chain. The constraints time
# chains 0 to 6 against clk and chain 7 against hclk.
set ports 8
set chain_count [dict create clk 7 hclk 1]

# Rows of this height are taken alternately west to east and back.
set ::scan_band [ord::microns_to_dbu 2.16]

proc serpentine {points upward} {
  set band $::scan_band
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr {[lindex $point 1] / $band}] $point
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach row $order {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $result
}

set chains {}
foreach domain $domains {
  set points [lsort -integer -index 0 [dict get $flops $domain]]
  set count [dict get $chain_count $domain]
  set size [llength $points]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $points [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [serpentine [lrange $strip 0 [expr {$half - 1}]] 1]
    set east [serpentine [lrange $strip $half end] 0]
    set members {}
    foreach point [concat $west $east] {
      lappend members [lindex $point 2]
    }
    lappend chains [list $domain $members]
  }
}

# port buffers
# The scan ports had no load until now, so the port buffering of global placement left them
# bare. Each gets a buffer at its pin.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::scan_core [$block getCoreArea]
proc pin_location {bterm} {
  set core $::scan_core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inset [ord::microns_to_dbu 1.0]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, [$box xMin]))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, [$box yMin]))}]
  list $x $y
}

set report {}
set index 0
foreach entry $chains {
  lassign $entry domain members
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan port $index"
  }

  set input_net [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  [$input_buffer findITerm Y] connect $input_net
  $input_buffer setLocation {*}[pin_location $scan_in]
  $input_buffer setPlacementStatus PLACED

  # chain
  set previous $input_net
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Until now each scan output has been driven by a tie cell of its own, which a buffer from the
  # chain's end replaces.
  set output_net [$scan_out getNet]
  set tie [net_driver $output_net]
  if {$tie eq "" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$index\] is not driven by a tie cell"
  }
  odb::dbInst_destroy [$tie getInst]
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net
  $output_buffer setLocation {*}[pin_location $scan_out]
  $output_buffer setPlacementStatus PLACED

  lappend report [format "chain %d %s %d flops, first %s, last %s" $index $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}

set chains_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set channel [open $chains_file w]
puts $channel [join $report \n]
close $channel
puts "scan_stitch: [llength $chains] chains\n[join $report \n]"
