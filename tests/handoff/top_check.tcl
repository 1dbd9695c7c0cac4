# Top-level check of the hand-off views: one pcu from its abstract and timing models, against flat timing

set views $::env(PCU_HANDOFF)
set work $::env(PCU_HANDOFF_WORK)

# The models are compared with the flat timing of the same layout, so they may differ only by what
# a model loses: the first tree buffers see an ideal clock edge, the reference register is picked
# with ideal clock ports, and output delays are interpolated over load. On run 09 that came to at
# most 3.9 ps, and we allow 2% of the compute period (17.8 ps) at every interface, hclk's too.
set tolerance [expr {0.02 * 888.8}]

# port budgets of mode func: clock, external delay in ps, output load in fF
set budgets {
  geo  {clk  356  2.0}
  rast {clk  400  10.0}
  ahb  {hclk 1250 5.0}
}
set periods {clk 888.8 hclk 2500.0}
set setup_uncertainty {clk 27 hclk 75}
set hold_uncertainty 8

# flat figures
set flat {}
foreach label {ss ff} {
  set path $work/flat_$label.tsv
  if {![file exists $path]} {
    error "top_check.tcl: no flat figures in $path"
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(ss|ff)\t(geo|rast|ahb)\t(input|output)\t(setup|hold)\t(\S+)\t(-?[0-9.]+)$} $line -> corner interface direction check port slack]} {
      error "top_check.tcl: cannot read '$line' in $path"
    }
    dict set flat $corner $interface $direction [list $port $slack]
  }
  close $file
}

# Reference arrivals from the notes: the budgets count from the clock's arrival at the block's
# reference register, late for setup at SS and early for hold at FF.
set arrival {}
set file [open $views/notes.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\| (clk|hclk) \| (SS|FF) \| \S+ \| (-?[0-9.]+) \| (-?[0-9.]+) \| (-?[0-9.]+) \|$} $line -> clock corner early late mean]} {
    dict set arrival $clock $corner [list $early $late]
  }
}
close $file
foreach clock {clk hclk} {
  foreach corner {SS FF} {
    if {![dict exists $arrival $clock $corner]} {
      error "top_check.tcl: notes.txt gives no arrival of $clock at $corner"
    }
  }
}

# top level
read_lef $::env(TECH_LEF)
read_lef $views/pcu.lef
define_corners ss ff
read_liberty -corner ss $::env(PCU_TOP_SS_LIB)
read_liberty -corner ff $::env(PCU_TOP_FF_LIB)

# One instance, every pin on a top port of the same name
set master [[ord::get_db] findMaster pcu]
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  dict set directions $name [string tolower [$mterm getIoType]]
  if {![dict exists $widths $name] || [dict get $widths $name] < $bit} {
    dict set widths $name $bit
  }
}
set file [open $work/top.v w]
puts $file "module top ([join [dict keys $widths] {, }]);"
dict for {name msb} $widths {
  puts $file "  [dict get $directions $name] [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
}
puts $file "  pcu u_pcu ([join [lmap name [dict keys $widths] { format .%s(%s) $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $work/top.v
link_design top

# The models hold the block's own tree, so the clocks are propagated from ideal ports.
create_clock -name clk -period [dict get $periods clk] [get_ports clk]
create_clock -name hclk -period [dict get $periods hclk] [get_ports hclk]
set_propagated_clock [all_clocks]
foreach clock {clk hclk} {
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The input arcs include the specification's driver, so the top ports drive the pins ideally.
dict for {interface budget} $budgets {
  lassign $budget clock delay load
  set late [lindex [dict get $arrival $clock SS] 1]
  set early [lindex [dict get $arrival $clock FF] 0]
  set inputs [get_ports -filter "direction == input" ${interface}_*]
  set outputs [get_ports -filter "direction == output" ${interface}_*]
  set_input_delay -clock $clock -max [expr {$delay + $late}] $inputs
  set_input_delay -clock $clock -min $early $inputs
  set_output_delay -clock $clock -max [expr {$delay - $late}] $outputs
  set_output_delay -clock $clock -min [expr {-$early}] $outputs
  set_load $load $outputs
}

# comparison
set report [open $::env(PCU_TOP_REPORT) w]
set failed 0
foreach {label corner check side} {ss SS setup max ff FF hold min} {
  dict for {interface budget} $budgets {
    foreach direction {input output} {
      set ports [get_ports -filter "direction == $direction" ${interface}_*]
      set path [lindex [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $ports \
        -path_delay $side -scenes $label -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} {
        error "top_check.tcl: the model has no $check path at $corner [expr {$direction eq "input" ? "from" : "to"}] the $interface ${direction}s"
      }
      set port [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
      set top [get_property $path slack]
      lassign [dict get $flat $label $interface $direction] flat_port flat_slack
      set off [expr {$top - $flat_slack}]
      set verdict [expr {abs($off) <= $tolerance ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failed
      }
      puts [format "%s %s %s %s at %s: top %.1f ps at %s, flat %.1f ps at %s, off by %.1f ps (limit %.1f ps)" \
        $verdict $interface $direction $check $corner $top $port $flat_slack $flat_port $off $tolerance]
      puts $report [join [list $label $interface $direction $check $port [format %.2f $top] $flat_slack [format %.2f $off] $verdict] \t]
    }
  }
}
close $report

if {$failed} {
  puts "top_check.tcl: $failed of 12 interface figures are off by more than [format %.1f $tolerance] ps"
  exit 1
}
puts "top_check.tcl: all 12 interface figures within [format %.1f $tolerance] ps of flat timing"
