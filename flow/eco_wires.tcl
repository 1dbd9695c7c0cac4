# The ECO's reroute in a scratch session, its verdict and the copy of its wiring (flow/eco.tcl,
# flow/eco_route.tcl); tests/cases/eco_copy.tcl runs these procedures on good and bad inputs.

# A wire's shapes: {via VIA x y x_low y_low x_high y_high} for each via, VIA a technology or block
# via, and {segment LAYER x_low y_low x_high y_high} for each segment. Patches are not among them.
set ::wire_path_itr [odb::new_dbWirePathItr]
set ::wire_path [odb::new_dbWirePath]
set ::wire_path_shape [odb::new_dbWirePathShape]

proc wire_shapes {wire} {
  set shapes {}
  $::wire_path_itr begin $wire
  while {[$::wire_path_itr getNextPath $::wire_path]} {
    while {[$::wire_path_itr getNextShape $::wire_path_shape]} {
      set shape [$::wire_path_shape cget -shape]
      set box [$shape getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY] {*}$corners]
      } else {
        lappend shapes [list segment [$shape getTechLayer] {*}$corners]
      }
    }
  }
  return $shapes
}

# A wire's shapes in short, for the ECO and its scratch route to compare a net's wiring after it
# is copied from one database to the other: segments, vias, the sum of the segments' areas in dbu
# squared, and patches.
proc wire_summary {wire} {
  set segments 0
  set vias 0
  set area 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      incr vias
    } else {
      lassign $shape kind layer x_low y_low x_high y_high
      incr segments
      incr area [expr {wide($x_high - $x_low) * ($y_high - $y_low)}]
    }
  }

  # The path iterator gives no patches, so the decoder counts them.
  set decoder [odb::new_dbWireDecoder]
  set rects 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_RECT} {
      incr rects
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [list $segments $vias $area $rects]
}

# The scratch route's verdict from its log: the pins without an access point when the router
# stopped on DRT-1231, nothing when it ended with no violations, and an error otherwise. A log
# that gives no count of violations is an error.
proc route_verdict {output failed} {
  if {$failed} {
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      lappend pins $pin
    }
    if {[llength $pins]} {
      return $pins
    }
    error "eco: the scratch route stopped"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {![llength $counts]} {
    error "eco: the scratch route's log gives no count of violations"
  }
  set left [lindex $counts end]
  if {$left != 0} {
    error "eco: detailed routing ended with $left violations"
  }
  return {}
}

# Patches of a DEF's regular wiring, by net: {LAYER x_low y_low x_high y_high} each. The path
# iterator gives no patches, so the scratch route reads those of the held nets from its DEF, where
# each follows the layer and the point that it is drawn from. A net with a non-default rule has
# TAPER or TAPERRULE on its paths at the other widths.
proc def_patches {file} {
  set number {(-?\d+)}
  set pattern "(?:ROUTED|FIXED|COVER|NEW) (\\S+)(?: TAPER| TAPERRULE \\S+| STYLE \\d+)* +\\( ${number} ${number}(?: -?\\d+)? \\) RECT \\( ${number} ${number} ${number} ${number} \\)"
  set patches [dict create]
  set handle [open $file]
  set in_nets 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    regexp {^\s*- (\S+)} $line match name
    if {[string first RECT $line] < 0} continue
    if {![regexp $pattern $line match layer x y x_1 y_1 x_2 y_2]} {
      close $handle
      error "eco: unparsed patch of net $name: [string trim $line]"
    }
    dict lappend patches $name [list $layer [expr {$x + $x_1}] [expr {$y + $y_1}] [expr {$x + $x_2}] [expr {$y + $y_2}]]
  }
  close $handle
  return $patches
}

# Each step of the DEF's regular wiring, encoded as the DEF reader does.
proc encode_routed_def {file names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set handle [open $file]
  set in_nets 0
  set statements [dict create]
  set statement ""
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    append statement " " $line
    if {[regexp {;\s*$} $line]} {
      set tokens [regexp -all -inline {\S+} $statement]
      set statement ""
      if {[lindex $tokens 0] ne "-"} {
        close $handle
        error "eco: unparsed statement in the routed DEF: [lrange $tokens 0 3]"
      }
      dict set statements [lindex $tokens 1] $tokens
    }
  }
  close $handle
  set encoder [odb::new_dbWireEncoder]
  foreach name $names {
    if {![dict exists $statements $name]} {
      error "eco: net $name is not in the routed DEF"
    }
    set tokens [dict get $statements $name]
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set mode attribute
    set type ROUTED
    set x 0
    set y 0
    set count [llength $tokens]
    for {set i 2} {$i < $count} {incr i} {
      set token [lindex $tokens $i]
      if {$token eq ";"} {
        break
      } elseif {$token eq "+"} {
        incr i
        set keyword [lindex $tokens $i]
        if {$keyword in {ROUTED FIXED COVER NOSHIELD}} {
          set mode route
          set type $keyword
          incr i
          $encoder newPath [$tech findLayer [lindex $tokens $i]] $type
        } else {
          set mode attribute
        }
      } elseif {$mode eq "attribute"} {
        continue
      } elseif {$token eq "NEW"} {
        incr i
        $encoder newPath [$tech findLayer [lindex $tokens $i]] $type
      } elseif {$token eq "("} {
        set values {}
        for {incr i} {[lindex $tokens $i] ne ")"} {incr i} {
          lappend values [lindex $tokens $i]
        }
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 2} {
          $encoder addPoint $x $y
        } elseif {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          error "eco: unparsed point ( $values ) of net $name"
        }
      } elseif {$token eq "RECT"} {
        if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
          error "eco: unparsed RECT of net $name"
        }
        $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        incr i 6
      } elseif {$token eq "TAPER"} {
        continue
      } elseif {$token in {VIRTUAL MASK TAPERRULE STYLE}} {
        error "eco: the routed DEF has $token in net $name, which the ECO does not copy"
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "eco: via $token of net $name is in neither the technology nor the block"
          }
          $encoder addVia $via
        }
      }
    }
    $encoder end
  }
}

# Each net named in the scratch route's file of shapes must have the same shapes here.
proc check_copied {shapes_file} {
  set block [ord::get_db_block]
  set handle [open $shapes_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: net $name has no wire after the copy"
    }
    set copied [wire_summary [$net getWire]]
    if {$copied ne [lrange $line 1 end]} {
      error "eco: net $name has segments, vias, area and patches $copied here and [lrange $line 1 end] in the scratch route"
    }
  }
  return [llength $lines]
}

# The other nets of the violations in a checker's report that a rerouted net is part of, as
# {violations NET ...}, or nothing. A violation between two rerouted nets, or with a supply net or
# anything but a net, is an error, since no further reroute can clear it.
proc rerouted_violations {report names} {
  set rerouted [dict create]
  foreach name $names {
    dict set rerouted $name 1
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set others {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set nets {}
    foreach {net_match net} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $net
    }
    # Markers of one net alone stand in the router's own layout too, and sign-off does not
    # count them.
    if {[llength [lsort -unique $nets]] < 2} continue
    set ours [lmap net $nets {expr {[dict exists $rerouted $net] ? $net : [continue]}}]
    if {![llength $ours]} continue
    set theirs [lmap net $nets {expr {[dict exists $rerouted $net] ? [continue] : $net}}]
    if {[llength [lsearch -all -inline -regexp $theirs {^(VDD|VSS)$}]]} {
      error "eco: a violation at a rerouted net that rerouting another signal net cannot clear:$sources"
    }
    # Between rerouted nets alone, the nets are named so that the caller removes their wiring and
    # they are routed afresh: in run 17 the router left such a violation at a patch of its own that
    # its count did not include.
    if {![llength $theirs]} {
      set theirs $ours
    }
    lappend others {*}$theirs
  }
  if {![llength $others]} {
    return {}
  }
  return [list violations {*}[lsort -unique $others]]
}

# Boxes for the router's checker around rerouted wiring. Each call of the checker costs a few
# seconds whatever its box, and then time in proportion to the box's area (on run 13's layout,
# 2.5 s for 2 x 2 um and 11.8 s for 20 x 20 um on 4 threads), and a check of the whole die ran out
# of 40 GB. So each shape of a rerouted net, grown by the margin, is a box, and two boxes become
# their common bounding box where that adds at most `overhead` (dbu squared) of area and the
# bounding box stays within `limit`.
proc box_area {box} {
  lassign $box x_low y_low x_high y_high
  expr {wide($x_high - $x_low) * ($y_high - $y_low)}
}

proc merge_boxes {boxes overhead limit} {
  set boxes [lsort -integer -index 0 $boxes]
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      set area [box_area $box]
      set placed 0
      for {set index [expr {[llength $out] - 1}]} {$index >= 0} {incr index -1} {
        set other [lindex $out $index]
        lassign $other o_x_low o_y_low o_x_high o_y_high
        set union [list [expr {min($x_low, $o_x_low)}] [expr {min($y_low, $o_y_low)}] \
          [expr {max($x_high, $o_x_high)}] [expr {max($y_high, $o_y_high)}]]
        set union_area [box_area $union]
        if {$union_area <= $limit && $union_area <= $area + [box_area $other] + $overhead} {
          lset out $index $union
          set placed 1
          set merged 1
          break
        }
      }
      if {!$placed} {
        lappend out $box
      }
    }
    set boxes $out
  }
  return $boxes
}

# The check boxes of the named nets: each net's shapes grown by the margin and merged, and then
# the boxes of all nets merged.
proc check_boxes {names margin overhead limit} {
  set block [ord::get_db_block]
  set all {}
  set grown {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set boxes {}
    foreach shape [wire_shapes [$net getWire]] {
      lassign [lrange $shape end-3 end] x_low y_low x_high y_high
      lappend boxes [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
        [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
    }
    lappend grown {*}$boxes
    lappend all {*}[merge_boxes $boxes $overhead $limit]
  }
  set merged [merge_boxes $all $overhead $limit]
  set left [uncovered_boxes $grown $merged]
  if {[llength $left]} {
    error "eco: [llength $left] shapes of rerouted nets lie outside every check box, such as [lindex $left 0]"
  }
  return $merged
}

# Each box must lie inside one of the covering boxes: returns the boxes that do not.
proc uncovered_boxes {boxes covering} {
  set left {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    set inside 0
    foreach cover $covering {
      lassign $cover c_x_low c_y_low c_x_high c_y_high
      if {$x_low >= $c_x_low && $y_low >= $c_y_low && $x_high <= $c_x_high && $y_high <= $c_y_high} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend left $box
    }
  }
  return $left
}
