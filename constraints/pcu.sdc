# Lemgo-PCU timing constraints in ps and fF, for the modes func, shift and flow

# The flow times the functional clocks with scan_en and scan_mode left free, so that shift paths get hold
# repair too. Sign-off names func or shift in SIGNOFF_MODE.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(PCU_SDC_MODE)]} {
  set mode $::env(PCU_SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "pcu.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# compute clock, 1.125 GHz
set compute_period [expr {$shift ? 5000.0 : 888.8}]
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup [expr {$shift ? 75 : 27}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, 400 MHz
set fabric_period [expr {$shift ? 5000.0 : 2500.0}]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
if {$mode eq "func"} {
  # Functional mode holds scan shift off and the reset synchronizer bypass open.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds every chain shifting and the reset synchronizers bypassed.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# port groups
set geo_inputs   [get_ports -filter "direction == input" geo_*]
set geo_outputs  [get_ports -filter "direction == output" geo_*]
set rast_inputs  [get_ports -filter "direction == input" rast_*]
set rast_outputs [get_ports -filter "direction == output" rast_*]
set ahb_inputs   [get_ports -filter "direction == input" ahb_*]
set ahb_outputs  [get_ports -filter "direction == output" ahb_*]
set scan_inputs  [get_ports -filter "direction == input" scan_*]
set scan_outputs [get_ports -filter "direction == output" scan_*]

# Scan chains 0 to 6 are on clk and chain 7 on hclk. scan_en and scan_mode reach both domains.
set scan_controls [get_ports {scan_en scan_mode}]
set compute_chain_ports {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend compute_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set compute_scan_in  [get_ports -filter "direction == input" $compute_chain_ports]
set compute_scan_out [get_ports -filter "direction == output" $compute_chain_ports]
set fabric_scan_in   [get_ports {scan_in[7]}]
set fabric_scan_out  [get_ports {scan_out[7]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
if {$shift} {
  set_load 5.0 [all_outputs]
} else {
  set_load 2.0 $geo_outputs
  set_load 10.0 $rast_outputs
  set_load 5.0 $ahb_outputs
  set_load 5.0 $scan_outputs
}

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

if {$shift} {
  # every port in shift, 1.0 ns

  set_input_delay {*}$compute -max 1000 [concat $geo_inputs $rast_inputs]
  set_input_delay {*}$compute -min 0 [concat $geo_inputs $rast_inputs]
  set_output_delay {*}$compute -max 1000 [concat $geo_outputs $rast_outputs]
  set_output_delay {*}$compute -min 0 [concat $geo_outputs $rast_outputs]

  set_input_delay {*}$fabric -max 1000 $ahb_inputs
  set_input_delay {*}$fabric -min 0 $ahb_inputs
  set_output_delay {*}$fabric -max 1000 $ahb_outputs
  set_output_delay {*}$fabric -min 0 $ahb_outputs

  # The resets and the test ports reach registers of both clocks, so they are timed against both.
  set shared_inputs [concat $scan_inputs [get_ports {rst_n hresetn}]]
  set_input_delay {*}$compute -max 1000 $shared_inputs
  set_input_delay {*}$compute -min 0 $shared_inputs
  set_input_delay {*}$fabric -max 1000 -add_delay $shared_inputs
  set_input_delay {*}$fabric -min 0 -add_delay $shared_inputs
  set_output_delay {*}$compute -max 1000 $scan_outputs
  set_output_delay {*}$compute -min 0 $scan_outputs
  set_output_delay {*}$fabric -max 1000 -add_delay $scan_outputs
  set_output_delay {*}$fabric -min 0 -add_delay $scan_outputs

  # Scan mode bypasses the reset synchronizers, so a reset's release at their own flops is never
  # used while shifting. Their removal checks are dropped and their recovery checks stay.
  set_false_path -hold -from [get_ports {rst_n hresetn}] \
    -to [get_cells {u_compute_reset.*_q* u_fabric_sees_compute_reset.*_q* u_compute_sees_fabric_reset.*_q*}]
} else {
  # geometry interface, west edge
  set_input_delay {*}$compute -max 356 $geo_inputs
  set_input_delay {*}$compute -min 0 $geo_inputs
  set_output_delay {*}$compute -max 356 $geo_outputs
  set_output_delay {*}$compute -min 0 $geo_outputs

  # raster interface, east edge
  set_input_delay {*}$compute -max 400 $rast_inputs
  set_input_delay {*}$compute -min 0 $rast_inputs
  set_output_delay {*}$compute -max 400 $rast_outputs
  set_output_delay {*}$compute -min 0 $rast_outputs

  # AHB-Lite and its reset, north edge
  set_input_delay {*}$fabric -max 1250 [concat $ahb_inputs [get_ports hresetn]]
  set_input_delay {*}$fabric -min 0 [concat $ahb_inputs [get_ports hresetn]]
  set_output_delay {*}$fabric -max 1250 $ahb_outputs
  set_output_delay {*}$fabric -min 0 $ahb_outputs

  # compute reset, 40% of the compute period
  set_input_delay {*}$compute -max [expr {0.4 * $compute_period}] [get_ports rst_n]
  set_input_delay {*}$compute -min 0 [get_ports rst_n]

  # test ports, 40% of each clock's period
  # Each chain's ports are timed against its own clock, and the test controls against both.
  set_input_delay {*}$compute -max [expr {0.4 * $compute_period}] [concat $scan_controls $compute_scan_in]
  set_input_delay {*}$compute -min 0 [concat $scan_controls $compute_scan_in]
  set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] -add_delay $scan_controls
  set_input_delay {*}$fabric -min 0 -add_delay $scan_controls
  set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] $fabric_scan_in
  set_input_delay {*}$fabric -min 0 $fabric_scan_in
  set_output_delay {*}$compute -max [expr {0.4 * $compute_period}] $compute_scan_out
  set_output_delay {*}$compute -min 0 $compute_scan_out
  set_output_delay {*}$fabric -max [expr {0.4 * $fabric_period}] $fabric_scan_out
  set_output_delay {*}$fabric -min 0 $fabric_scan_out

  # rst_n is asserted asynchronously and released through the reset synchronizers, so we
  # bound its paths to one compute period beyond its external delay and drop their hold checks.
  set reset_synchronizers [get_cells {u_compute_reset.*_q* u_fabric_sees_compute_reset.*_q* u_compute_sees_fabric_reset.*_q*}]
  if {$mode eq "func"} {
    set_max_delay [expr {1.4 * $compute_period}] -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
  }

  # hresetn also reaches the compute domain's reset synchronizer, a crossing. Its external
  # delay counts against the crossing bound, so that path gets one compute period beyond it.
  set_max_delay [expr {1250 + $compute_period}] -ignore_clock_latency \
    -from [get_ports hresetn] -to [get_clocks clk]

  if {$mode eq "flow"} {
    # The flow leaves scan_mode free as well, so that the reset bypass paths of shift get their
    # hold repair. Like shift, it times both resets against both clocks and drops hold only at the
    # synchronizers' own flops. rst_n keeps func's bound into its synchronizers, and its bypass
    # paths, which only shift uses, get shift's five compute periods for setup.
    set_input_delay {*}$fabric -min 0 -add_delay [get_ports rst_n]
    set_input_delay {*}$compute -min 0 -add_delay [get_ports hresetn]
    set_max_delay [expr {1.4 * $compute_period}] -ignore_clock_latency -from [get_ports rst_n] \
      -to $reset_synchronizers
    set_multicycle_path -setup 5 -from [get_ports rst_n]
    set_multicycle_path -hold 4 -from [get_ports rst_n]
    # Into the fabric clock's registers the crossing bound below would hold the bypass paths to one
    # compute period, which cost run 10 a -66 ps miss that no sign-off mode has.
    set_max_delay [expr {5 * $compute_period}] -ignore_clock_latency -from [get_ports rst_n] \
      -to [get_clocks hclk]
    set_false_path -hold -from [get_ports {rst_n hresetn}] -to $reset_synchronizers

    # The scan inputs switch only in shift, whose period is over five compute periods, so the flow
    # gives their paths five cycles for setup and keeps hold at the launch edge. Their hold paths
    # are the ones that shift needs repaired.
    set_multicycle_path -setup 5 -from $scan_inputs
    set_multicycle_path -hold 4 -from $scan_inputs

    # The first flop of a chain may be a port register on a late gated branch. In run 08 routing
    # made those clocks 37 ps later than the flow had estimated, and scan_in[6] missed hold by
    # 27 ps at sign-off, so the flow repairs the scan inputs' hold against an input 40 ps early.
    set_input_delay {*}$compute -min -40 $compute_scan_in
    set_input_delay {*}$fabric -min -40 $fabric_scan_in

    # With scan_en free, the test controls reach the registers of the other clock as well, under
    # the same shift period.
    set_max_delay [expr {5 * $compute_period}] -ignore_clock_latency \
      -from [get_clocks clk] -through $scan_controls -to [get_clocks hclk]
    set_max_delay [expr {5 * $compute_period}] -ignore_clock_latency \
      -from [get_clocks hclk] -through $scan_controls -to [get_clocks clk]
  }
}

# clock crossings
# clk and hclk are asynchronous. Every path between them is a two-flop synchronizer, a
# synchronized reset or data that a synchronized handshake qualifies, so we bound each to one
# compute period and drop its hold check. The same bound holds a port that is timed against
# both clocks on its way into the other clock's registers.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so they take twice the derate.
set memory_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells
