# Study: slack at the memories' pins, by macro and bus, at one corner
#
#   STUDY_CORNER=slow STUDY_DB=.../6_final.odb STUDY_SPEF=.../SS.spef \
#     openroad -no_init -exit -threads 4 runs/25-memory-slack.tcl
#
# For every macro and every signal bus of its pins it prints the number of pins and the least setup
# and hold slack of the paths through them (OpenSTA's slack_max and slack_min of the pin, in ps, the
# libraries' unit) in the functional mode. Inputs carry the write data, addresses and enables into the memory; outputs the
# read data out of it. Clocking a memory d ps earlier takes d ps of setup from its inputs and gives it
# to its outputs, and does the reverse for hold. A bus whose pins no path reaches (OpenSTA's infinite
# slack, as on pins tied to a constant) shows "no path"; a slack that is not a number stops the study.

source [file join [file dirname [info script]] study_setup.tcl]
set corner $::env(STUDY_CORNER)
study_libraries $corner {LVT SLVT RVT}
set parasitics [study_layout $::env(STUDY_DB) [study_env STUDY_SPEF] func]

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {clk wclk rclk}} continue
    regsub {\[[0-9]+\]$} $pin_name {} bus
    set direction [expr {[$iterm isInputSignal] ? "in" : "out"}]
    set pin [get_pins [$inst getName]/$pin_name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      error "study: [$inst getName]/$pin_name has no slack ($setup, $hold)"
    }
    set key [list [$inst getName] [$master getName] $direction $bus]
    if {![dict exists $rows $key]} {
      dict set rows $key [list 0 1e30 1e30]
    }
    lassign [dict get $rows $key] count least_setup least_hold
    dict set rows $key [list [incr count] [expr {min($least_setup, $setup)}] [expr {min($least_hold, $hold)}]]
  }
}
if {![dict size $rows]} {
  error "study: no macro pins found"
}
puts "memory slack: $corner, parasitics $parasitics, mode func"
puts [format "memory slack %-34s %-20s %-4s %-12s %5s %10s %10s" instance master dir bus pins "setup ps" "hold ps"]
foreach key [lsort [dict keys $rows]] {
  lassign $key inst master direction bus
  lassign [dict get $rows $key] count setup hold
  set figures [lmap value [list $setup $hold] {
    expr {$value >= 1e20 ? "no path" : [format %.1f $value]}
  }]
  puts [format "memory slack %-34s %-20s %-4s %-12s %5d %10s %10s" $inst $master $direction $bus $count {*}$figures]
}
