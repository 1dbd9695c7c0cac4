# Study of run 18: the clk tree's cells swapped to SLVT on a finished layout, one corner a session
#
#   STUDY_CORNER=slow|typical|fast STUDY_DB=.../6_final.odb STUDY_SPEF=.../6_final.spef \
#     openroad -no_init -exit -threads 4 runs/18-slvt-study.tcl
#
# Reads the layout with its extraction and the functional SDC, prints the clk registers' latest and
# earliest clock arrival (as the project's clock tree script reads them), the worst setup and hold
# slack and the power by group at the default activities, then swaps the tree as the ECO does
# (flow/eco_vt.tcl), reads the SDC again so that the port budgets follow the new mean arrival, and
# prints the same figures. The layout is not written.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/eco_vt.tcl
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(STUDY_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

define_corners $corner
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $::env(STUDY_DB)
set ::env(ADDITIONAL_LEFS) $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

proc figures {label} {
  read_sdc $::root/constraints/pcu.sdc
  set values {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  puts [format "study %s %s: %d clk registers, arrival %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
    $label $::corner [llength $values] [lindex $values 0] [lindex $values end] \
    [worst_slack -max] [worst_slack -min]]
  report_power
}

read_spef -corner $corner $::env(STUDY_SPEF)
figures LVT
set counts [clock_tree_to_slvt clk]
puts "study: [count_total $counts] cells swapped: $counts"
figures SLVT
