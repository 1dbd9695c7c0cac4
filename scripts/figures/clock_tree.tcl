# Clock tree insertion delay and skew of each clock at one corner

source [file join [file dirname [info script]] common.tcl]

proc is_clock_repeater {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)[A-Za-z0-9]*_ASAP7_75t_(SL|L|R)$} $master_name]
}

# Clock buffers and inverters reached from a clock port through buffers, inverters and gates.
proc tree_repeaters {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set repeaters 0
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_clock_repeater $master]} {
        incr repeaters
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $repeaters
}

proc arrival_summary {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

figure_run "Clock tree at the $::env(FIGURES_CORNER) corner" {
  set skew_limit 0.10
  set insertion_limit 0.40
  set clocks {clk hclk}

  set corner [figure_env FIGURES_CORNER]
  set database [figure_input FIGURES_DB]
  set libraries [figure_env FIGURES_LIBS]
  set constraints [figure_input FIGURES_SDC]
  set spef [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : ""}]
  puts "database $database"

  suppress_message STA 1212
  define_corners $corner
  foreach library $libraries {
    if {![file readable $library]} {
      error "cannot read Liberty $library"
    }
    read_liberty -corner $corner $library
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $database"
  }

  # every cell with logic needs a timing view
  set missing {}
  set macro_masters {}
  foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set master [[ord::get_db] findMaster $master_name]
    if {[$master isBlock]} {
      lappend macro_masters $master_name
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[llength [get_lib_cells -quiet */$master_name]] == 0} {
      lappend missing $master_name
    }
  }
  if {[llength $missing]} {
    error "no Liberty cell for [join $missing {, }]"
  }

  # The SDC propagates the clocks once the tree is built.
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $constraints

  if {$spef ne "" && [file exists $spef]} {
    figure_note parasitics "parasitics from $spef"
    figure_read_spef $spef -corner $corner
  } else {
    source [file join [file dirname [info script]] .. .. flow layer_rc.tcl]
    estimate_parasitics -placement
    figure_note parasitics "no SPEF: parasitics estimated from placement, so wire delays are estimates"
  }
  figure_note arrival "arrivals are late rise arrivals at clock pins with the constraints' derates"

  foreach clock $clocks {
    set clock_object [get_clocks -quiet $clock]
    if {$clock_object eq ""} {
      error "the constraints define no clock $clock"
    }
    set period [get_property $clock_object period]
    figure ${clock}_period_ps [format %.1f $period]
    if {![get_property $clock_object is_propagated]} {
      figure_fault "$clock is not a propagated clock"
    }
    set repeaters [tree_repeaters $clock]
    figure ${clock}_tree_repeaters $repeaters
    if {$repeaters == 0} {
      figure_fault "no clock buffer or inverter between port $clock and its registers: the tree is not built"
    }

    # registers and macros of this clock
    # A macro clock pin without setup checks (the register files' write clocks) is no register
    # to the timer, so macro pins are found by their clock attribute instead.
    # The spare modules' flops (flow/spare_cells.tcl) clock only in scan shift: their clock gate's
    # enable is tied low, so they have no arrival here and are counted apart.
    set register_pins {}
    set spare_pins 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
      if {[string match spare_* [get_full_name $pin]]} {
        incr spare_pins
        continue
      }
      lappend register_pins $pin
    }
    set macro_pins {}
    foreach master $macro_masters {
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] \
                     -filter "direction == input"] {
        if {[get_property $pin is_clock] != 1} {
          continue
        }
        if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
          lappend macro_pins $pin
        }
      }
    }
    if {[llength $register_pins] == 0} {
      error "no register on $clock"
    }
    lassign [arrival_summary $register_pins] low mean high
    set skew [expr {$high - $low}]
    figure ${clock}_register_pins [llength $register_pins]
    figure ${clock}_spare_register_pins $spare_pins
    figure ${clock}_insertion_min_ps [format %.1f $low]
    figure ${clock}_insertion_mean_ps [format %.1f $mean]
    if {$high <= 0.0} {
      figure_fault "every clock arrival on $clock is zero"
    }
    figure ${clock}_insertion_max_ps [format %.1f $high] <= [format %.1f [expr {$insertion_limit * $period}]]
    figure ${clock}_skew_ps [format %.1f $skew] <= [format %.1f [expr {$skew_limit * $period}]]
    if {[llength $macro_pins]} {
      lassign [arrival_summary $macro_pins] low mean high
      figure ${clock}_macro_pins [llength $macro_pins]
      figure ${clock}_macro_insertion_min_ps [format %.1f $low]
      figure ${clock}_macro_insertion_mean_ps [format %.1f $mean]
      figure ${clock}_macro_insertion_max_ps [format %.1f $high]
    }
  }
}
