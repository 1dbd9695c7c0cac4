# The ECO's power swap to RVT, on good and bad inputs: run by make eco-copy-test with
# openroad -no_init -exit.
#
# A clock buffer clocks two flop pairs. One pair has eight BUFx2 between them and about 80 ps of
# setup slack at SS, the other two BUFx2 and far more. Without the RVT LEF, and then without the
# RVT Liberty views, the swap must fail. With both, floors of 150 and 50 ps and a margin of 30 ps,
# the short path's buffers and flops must take their RVT twins, the long path's must take them at
# the second floor and give them back when the path falls under the margin, and the clock buffer
# must keep LVT. A second swap must give the long path's cells back again and change nothing else.

source [file join [file dirname [file normalize [info script]]] .. .. flow eco_setup_vt.tcl]
source [file join [file dirname [file normalize [info script]]] case_checks.tcl]
set case_prefix eco-power-vt

case_slow_kit $platform {LVT SLVT}

# design
set components {}
set nets {}
lappend components "- u_clock BUFx4f_ASAP7_75t_L + PLACED ( 540 9180 ) N ;"
lappend components "- u_launch DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;"
lappend components "- u_capture DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;"
set previous "( u_launch QN )"
for {set index 0} {$index < 8} {incr index} {
  lappend components "- u_long_$index BUFx2_ASAP7_75t_L + PLACED ( [expr {2160 + 540 * $index}] 1080 ) N ;"
  lappend nets "- n$index $previous ( u_long_$index A ) + USE SIGNAL ;"
  set previous "( u_long_$index Y )"
}
lappend nets "- n8 $previous ( u_capture D ) + USE SIGNAL ;"
lappend components "- u_launch_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 5400 ) N ;"
lappend components "- u_short_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 5400 ) N ;"
lappend components "- u_short_1 BUFx2_ASAP7_75t_L + PLACED ( 2700 5400 ) N ;"
lappend components "- u_capture_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 5400 ) N ;"
lappend nets "- s0 ( u_launch_2 QN ) ( u_short_0 A ) + USE SIGNAL ;"
lappend nets "- s1 ( u_short_0 Y ) ( u_short_1 A ) + USE SIGNAL ;"
lappend nets "- s2 ( u_short_1 Y ) ( u_capture_2 D ) + USE SIGNAL ;"
lappend nets "- clk ( PIN clk ) ( u_clock A ) + USE CLOCK ;"
lappend nets "- clk_buffered ( u_clock Y ) ( u_launch CLK ) ( u_capture CLK ) ( u_launch_2 CLK ) ( u_capture_2 CLK ) + USE CLOCK ;"

set design "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN eco_power_vt ;\n"
append design "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
append design "COMPONENTS [llength $components] ;\n    [join $components "\n    "]\nEND COMPONENTS\n"
append design "PINS 1 ;\n    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;\nEND PINS\n"
append design "NETS [llength $nets] ;\n    [join $nets "\n    "]\nEND NETS\nEND DESIGN\n"
set handle [open $work/eco_power_vt.def w]
puts -nonewline $handle $design
close $handle
read_def $work/eco_power_vt.def
set ::env(PCU_SDC) $work/eco_power_vt.sdc
set handle [open $::env(PCU_SDC) w]
puts $handle "create_clock -name clk -period 300 \[get_ports clk\]"
close $handle
read_sdc $::env(PCU_SDC)

# cases
proc between {value low high} {
  if {$value < $low || $value > $high} {
    error "$value is outside $low to $high"
  }
  return $value
}

proc long_slack {} {
  get_property [lindex [find_timing_paths -to [get_pins u_capture/D] -path_delay max] 0] slack
}

proc masters {} {
  lmap name {u_clock u_launch u_long_0 u_long_7 u_capture u_launch_2 u_short_0 u_short_1 u_capture_2} {
    [[[ord::get_db_block] findInst $name] getMaster] getName
  }
}

expect "long path's slack before the swap" 1 {between [long_slack] 60.0 100.0}

set ::env(ADDITIONAL_LEFS) {}
expect "swap without the RVT LEF" 0 {power_to_rvt slow {150 50} 30.0 slow -1000.0}

set ::env(ADDITIONAL_LEFS) [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
expect "swap without the RVT Liberty views" 0 {power_to_rvt slow {150 50} 30.0 slow -1000.0}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*]] {
  if {[string match *250407* $lib]} continue
  read_liberty -corner slow $lib
}
expect "swap with both" 1 {same [lsort -stride 2 [power_to_rvt slow {150 50} 30.0 slow -1000.0]] \
  {BUFx2_ASAP7_75t_L 2 DFFHQNx1_ASAP7_75t_L 2}}
expect "masters after the swap" 1 {same [masters] {BUFx4f_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}}
expect "long path's slack after the swap" 1 {between [long_slack] 60.0 100.0}
expect "second swap" 1 {same [power_to_rvt slow {150 50} 30.0 slow -1000.0] {}}

# With a slew limit that every pin misses, each RVT driver of a pin over the limit takes its LVT
# cell back: the second launch register and both short-path buffers; the second capture register
# drives nothing and keeps RVT. Cells that are LVT already stay as they are.
expect "no slew miss, nothing taken back" 1 {same [slew_take_back] 0}
set handle [open $::env(PCU_SDC) a]
puts $handle "set_max_transition 1 \[current_design\]"
close $handle
read_sdc $::env(PCU_SDC)
expect "slew misses at RVT drivers" 1 {same [slew_take_back] 3}
expect "masters after the slew take-back" 1 {same [masters] {BUFx4f_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R}}

cases_end
