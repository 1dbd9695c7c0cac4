# Design rules at the ECO's rerouted nets, with every net a regular net again
#
# The scratch route holds the other nets as special wiring, and against that the router does not
# keep its corner spacing: run 14's sign-off found two corner-spacing violations between rerouted
# and held nets that the scratch route had not reported. So the patched layout is read back from
# DEF, every net regular as in sign-off's routing check, and the router's checker runs over each
# rerouted net's extent.
#
# Inputs (environment): ECO_CHECK_DEF, ECO_CHECK_BOXES (a file with one box in dbu a line),
# ECO_CHECK_REPORT (output), ECO_CHECK_THREADS, and the flow's TECH_LEF, SC_LEF and
# ADDITIONAL_LEFS.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_CHECK_DEF)
# On run 13's layout a 20 x 20 um box took 34.8 s on one thread and 11.8 s on four.
set_thread_count $::env(ECO_CHECK_THREADS)
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  error "eco_check: the DEF has no gcell grid"
}

set handle [open $::env(ECO_CHECK_BOXES)]
set boxes [split [string trim [read $handle]] "\n"]
close $handle
set report [open $::env(ECO_CHECK_REPORT) w]
set index 0
foreach box $boxes {
  incr index
  set file $::env(ECO_CHECK_REPORT).$index
  drt::check_drc -box $box -output_file $file -marker_name eco_check_$index
  set handle [open $file]
  puts -nonewline $report [read $handle]
  close $handle
}
close $report
puts "eco_check: [llength $boxes] boxes checked"
