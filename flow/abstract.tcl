# Hand-off views of one corner: the timing model, and the abstract LEF with the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write_timing_model counts a clock port's driving cell into every arc of the model, about 25 ps,
# which hides hold at the top. The clock ports are driven ideally here, since the top's own tree
# drives them.
set_drive 0 [get_ports {clk hclk}]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
