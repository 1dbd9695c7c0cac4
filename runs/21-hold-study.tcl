# Study of run 21: the hold swap to RVT on its final layout, both corners in one session
#
#   STUDY_DB=.../6_final.odb STUDY_SPEF=.../6_final.spef \
#     openroad -no_init -exit -threads 4 runs/21-hold-study.tcl
#
# Reads the layout with its extraction and the functional SDC at SS and FF, prints the worst setup
# slack at SS and hold slack at FF, gives the logic cells on paths under 8 ps of hold at FF their
# RVT twins as the ECO does (flow/eco_setup_vt.tcl), reads the SDC again and prints the same
# figures. The layout is not written.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/eco_setup_vt.tcl
set platform /opt/orfs/flow/platforms/asap7

define_corners slow fast
foreach corner {slow fast} {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(STUDY_DB)
set ::env(ADDITIONAL_LEFS) [list $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STUDY_SPEF)
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/pcu.sdc

proc figures {label} {
  puts [format "study %s: setup %.1f ps at SS, hold %.1f ps at FF, %d paths under 8 ps of hold" $label \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] \
    [llength [find_timing_paths -corner fast -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 8.0]]]
}

figures before
set counts [paths_to_twins hold fast 8.0 60.0 5]
puts "study: [count_total $counts] cells take their RVT twins: $counts"
read_sdc $root/constraints/pcu.sdc
figures after
