# Timing model of one corner for the hand-off, and at SS the abstract LEF

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set label [dict get {slow ss fast ff} $corner]
set views $::env(PCU_HANDOFF)
set work $::env(PCU_HANDOFF_WORK)

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# model constraints
# The model reads the plain func SDC without the driving cells of clk and hclk, because
# write_timing_model counts a clock port's driver into every arc (about 25 ps) and the top level's
# own tree drives those ports. The port delays stay out as well: OpenSTA crashes some time after
# an input delay with a reference pin is replaced, and the zero delays below take their place.
set port_clocks {}
set uncertainty {}
set kept {}
foreach line [split [read_text $views/pcu_func.sdc] \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{h?clk\}\]$} $line]} continue
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
    dict set port_clocks $port $clock 1
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    error "abstract.tcl: cannot read the port delay '$line'"
  }
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
  }
  lappend kept $line
}
write_text $work/pcu_func_model_$label.sdc [join $kept \n]
read_sdc $work/pcu_func_model_$label.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -scene $corner -library_name pcu_$label -cell_name pcu $work/pcu_${label}_stock.lib

# port timing with and without derates
# write_timing_model sets the derates aside, so its arcs are nominal. Each port is timed here
# against its own clock from a zero delay, once with the SDC's derates and once without, and
# the difference goes into the arcs. A port on two clocks (the test controls) keeps its arcs.
set timed {}
dict for {port clocks} $port_clocks {
  if {[dict size $clocks] != 1} continue
  set clock [lindex [dict keys $clocks] 0]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  dict set timed $port $clock
}

# Setup and hold margins of an input as the model writes them (data less clock, plus the check),
# and the late and early arrivals at an output.
proc port_times {timed uncertainty} {
  set times {}
  dict for {port clock} $timed {
    set object [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    set setup_uncertainty [dict get $uncertainty $clock setup]
    set hold_uncertainty [dict get $uncertainty $clock hold]
    set input [expr {[get_property $object direction] eq "input"}]
    foreach rf {rise fall} {
      set late [get_property $object slack_max_$rf]
      set early [get_property $object slack_min_$rf]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        dict set times $port $rf late [expr {$period - $setup_uncertainty - $late}]
      }
      if {[string is double -strict $early] && abs($early) < 1e6} {
        dict set times $port $rf early [expr {$input ? -$early - $hold_uncertainty : $early + $hold_uncertainty}]
      }
    }
  }
  return $times
}

set derated [port_times $timed $uncertainty]

# The port budgets count from the clock's arrival at the register nearest the mean, picked as
# sign-off picks it at each corner.
source /opt/signoff/sdc.tcl
set arrivals {}
foreach clock {clk hclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  lappend arrivals [format "%s %s %.2f %.2f %.2f" $clock [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] [mean_clock_arrival $clock]]
}
write_text $work/arrival_$label.txt "[join $arrivals \n]\n"

unset_timing_derate
set nominal [port_times $timed $uncertainty]

# derated arcs
# At SS every arc takes the late figure and at FF the early one, so the SS view serves setup and
# the FF view hold. An input whose nominal margin differs from the model's by more than 0.5 ps
# is timed by an exception (the resets' set_max_delay) and keeps its arcs; the interfaces must
# not be among them.
set side [dict get {ss late ff early} $label]
set kept_ports {}
set changed 0
set pin ""
set type ""
set table ""
set lines {}
foreach line [split [read_text $work/pcu_${label}_stock.lib] \n] {
  if {[regexp {^\s*comment\s*:} $line]} {
    set line "  comment : \"pcu, mode func, [string toupper $label], clock ports ideal, OCV derates in the arcs\";"
  } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf] || [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
    set table $rf
  } elseif {[regexp {^(\s*values\(")(.*)("\);)$} $line -> head values tail] && $table ne ""} {
    set rf $table
    set table ""
    if {$type in {setup_rising hold_rising}} {
      set check [expr {$type eq "setup_rising" ? "late" : "early"}]
      if {[dict exists $nominal $pin $rf $check] && [dict exists $derated $pin $rf $check]} {
        if {abs([dict get $nominal $pin $rf $check] - $values) <= 0.5} {
          set values [format %.5f [expr {$values + [dict get $derated $pin $rf $check] - [dict get $nominal $pin $rf $check]}]]
          incr changed
        } else {
          dict set kept_ports $pin 1
        }
      } else {
        dict set kept_ports $pin 1
      }
    } elseif {$type eq "rising_edge"} {
      if {[dict exists $nominal $pin $rf late] && [dict exists $derated $pin $rf $side]} {
        set shift [expr {[dict get $derated $pin $rf $side] - [dict get $nominal $pin $rf late]}]
        set values [join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] ,]
        incr changed
      } else {
        dict set kept_ports $pin 1
      }
    }
    set line $head$values$tail
  }
  lappend lines $line
}
set kept_ports [lsort [dict keys $kept_ports]]
foreach port $kept_ports {
  if {[regexp {^(geo|rast|ahb)_} $port]} {
    error "abstract.tcl: the model's arcs of $port do not match its own timing"
  }
}
puts "abstract.tcl: $changed tables derated, stock arcs kept on [join $kept_ports {, }]"
write_text $work/kept_$label.txt "[join $kept_ports \n]\n"
write_text $views/pcu_$label.lib [join $lines \n]

if {$label eq "ss"} {
  # abstract LEF
  # -bloat_occupied_layers covers every layer that holds a shape, M8, M9 and the implants too. Only
  # M1 to M7 stay obstructed, so that the top level reaches the supply pins on M8 and M9.
  write_abstract_lef -bloat_occupied_layers $work/pcu_stock.lef
  set obstructed {M1 M2 M3 M4 M5 M6 M7}
  set lines {}
  set inside 0
  set keep 1
  foreach line [split [read_text $work/pcu_stock.lef] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
      set keep 1
    } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {$layer in $obstructed}]
    }
    if {$keep} {
      lappend lines $line
    }
  }
  write_text $views/pcu.lef [join $lines \n]

  # LEF read back
  set block [ord::get_db_block]
  set check [odb::dbDatabase_create]
  odb::read_lef $check $::env(TECH_LEF)
  odb::read_lef $check $views/pcu.lef
  set master [$check findMaster pcu]
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  set problems {}
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend problems "size [$master getWidth] x [$master getHeight] against the die's $width x $height"
  }
  set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  if {$layers ne [lsort $obstructed]} {
    lappend problems "obstructions on $layers"
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend problems "no pin $name"
      continue
    }
    set shapes [lsort [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set supply_layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
      if {$supply_layers ne {M8 M9}} {
        lappend problems "$name on $supply_layers"
      }
      continue
    }
    set placed [lsort [lmap bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    if {$shapes ne $placed} {
      lappend problems "$name at $shapes, placed at $placed"
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$x0 != 0 && $y0 != 0 && $x1 != $width && $y1 != $height} {
      lappend problems "$name off the edge"
    }
  }
  if {[llength $problems]} {
    error "abstract.tcl: pcu.lef does not match the layout: [join [lrange $problems 0 9] {; }]"
  }
  puts "abstract.tcl: pcu.lef read back, [llength [$master getMTerms]] pins as placed, obstructions on [join $layers { }]"
}
