# Power of one simulated window at the typical corner, from the netlist's own activity

source [file join [file dirname [info script]] common.tcl]

figure_run "Power of the $::env(FIGURES_WINDOW) window" {
  # pins of cells with logic that the dump must cover
  set coverage_limit 0.99

  set window [figure_env FIGURES_WINDOW]
  set database [figure_input FIGURES_DB]
  set libraries [figure_env FIGURES_LIBS]
  set constraints [figure_input FIGURES_SDC]
  set activity [figure_input FIGURES_ACTIVITY]
  set scope [figure_env FIGURES_SCOPE]
  set spef [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : ""}]
  puts "database $database"
  puts "activity $activity, scope $scope"

  suppress_message STA 1212
  foreach library $libraries {
    if {![file readable $library]} {
      error "cannot read Liberty $library"
    }
    read_liberty $library
  }
  read_db $database
  if {[ord::get_db_block] eq "NULL"} {
    error "no block in $database"
  }

  # every cell with logic needs a power view
  set macro_masters {}
  set missing {}
  foreach master_name [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set master [[ord::get_db] findMaster $master_name]
    if {[$master isBlock]} {
      lappend macro_masters $master_name
    }
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && [llength [get_lib_cells -quiet */$master_name]] == 0} {
      lappend missing $master_name
    }
  }
  if {[llength $missing]} {
    error "no Liberty cell for [join $missing {, }]"
  }

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $constraints
  if {$spef ne "" && [file exists $spef]} {
    figure_note parasitics "parasitics from $spef"
    figure_read_spef $spef
  } else {
    source [file join [file dirname [info script]] .. .. flow layer_rc.tcl]
    estimate_parasitics -placement
    figure_note parasitics "no SPEF: parasitics estimated from placement"
  }

  if {[file extension $activity] eq ".saif"} {
    read_saif -scope $scope $activity
  } else {
    read_vcd -scope $scope $activity
  }

  # activity coverage
  # A pin that the dump misses takes a propagated default activity, which can hide an idle block.
  # Pins on the ungated clock roots take the clock's own activity, which is exact.
  set pins 0
  set annotated 0
  set missed {}
  set macro_outputs 0
  set macro_missed {}
  foreach pin [get_pins -hierarchical *] {
    set direction [get_property $pin direction]
    if {$direction eq "internal"} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      if {$direction eq "output" && [llength [get_nets -quiet -of_objects $pin]]} {
        incr macro_outputs
        set origin [lindex [get_property $pin activity] 2]
        if {$origin ni {vcd saif}} {
          lappend macro_missed "[get_full_name $pin] ($origin)"
        }
      }
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {vcd saif clock}} {
      incr annotated
    } elseif {[llength $missed] < 10} {
      lappend missed "[get_full_name $pin] ($origin)"
    }
  }
  if {$pins == 0} {
    error "no cell pins in $database"
  }
  set coverage [expr {double($annotated) / $pins}]
  figure pins $pins
  figure annotated_pins $annotated
  if {$coverage < $coverage_limit} {
    foreach pin $missed {
      puts "  not in the dump: $pin"
    }
  }
  figure activity_coverage [format %.4f $coverage] >= $coverage_limit

  # memory read data
  # The Liberty copies model the read data as register outputs, so the activity pass starts
  # again at each macro. Without that, the cone behind the read data keeps no activity at all.
  if {[llength $macro_masters] && $macro_outputs == 0} {
    error "no connected macro outputs in $database"
  }
  figure macro_output_pins $macro_outputs
  foreach pin [lrange $macro_missed 0 9] {
    puts "  macro output not in the dump: $pin"
  }
  figure macro_outputs_missed [llength $macro_missed] <= 0

  # power by group
  set report [file rootname [figure_env FIGURES_OUT]].rpt
  report_power -digits 6 > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  puts $text
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      error "no $group row in the power report"
    }
    if {![string is double -strict $total]} {
      error "unreadable $group power $total"
    }
    set power($group) $total
  }
  figure sequential_w $power(Sequential)
  figure combinational_w $power(Combinational)
  figure clock_w $power(Clock)
  figure macro_w $power(Macro)
  figure total_w $power(Total)
  figure standard_cell_w [format %.6e [expr {$power(Total) - $power(Macro)}]]
}
