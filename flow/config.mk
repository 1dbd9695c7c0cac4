# Lemgo-PCU settings for the OpenROAD flow scripts, by stage

PCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM    = asap7
export DESIGN_NAME = pcu

# design sources
include $(PCU_ROOT)/flow/sources.mk
export FLOW_VARIANT       = $(PCU_SOURCE_KIND)
export VERILOG_FILES      = $(PCU_SOURCES)
export VERILOG_INCLUDE_DIRS = $(PCU_INCLUDES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PCU_ROOT)/constraints/pcu.sdc
export PCU_SDC            = $(SDC_FILE)
export PCU_SDC_MODE       = flow

# libraries
export ASAP7_USE_VT = LVT
PCU_MACROS          = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(PCU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PCU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PCU_ROOT)/flow/layer_rc.tcl

# synthesis
export SYNTH_SCRIPT           = $(PCU_ROOT)/flow/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export PCU_CLOCK_GATE         = ICGx1_ASAP7_75t_L
export PCU_CLOCK_GATE_MIN_FLOPS = 4

# floorplan
# The outline frozen at RTL freeze: 46% utilization of run 07's netlist with the macros, 1.25:1,
# long edges west and east, and a 1.08 um margin to the core.
export DIE_AREA  = 0 0 186.966 233.168
export CORE_AREA = 1.08 1.08 185.886 232.088
export FOOTPRINT_TCL     = $(PCU_ROOT)/flow/pins.tcl
export PRE_FLOORPLAN_TCL  = $(PCU_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PCU_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO  = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL           = $(PCU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL      = $(PCU_ROOT)/flow/pdn_finish.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY     = 0.62
export POST_GLOBAL_PLACE_TCL = $(PCU_ROOT)/flow/supply_check.tcl
# The spare modules are placed ahead of the chains (flow/spare_cells.tcl), and every stage after
# that which could touch them checks them against the manifest that it wrote.
export PRE_RESIZE_TCL    = $(PCU_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL   = $(PCU_ROOT)/flow/spare_check.tcl
export POST_DETAIL_PLACE_TCL = $(PCU_ROOT)/flow/placed_supply_check.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PCU_ROOT)/flow/spare_check.tcl
export SKIP_REPORT_METRICS = 1
# Run 08's routed layout had 76 pins over the 320 ps slew limit at SS, up to 383 ps, where
# repair before routing had left none, so repair_design, from placement on, aims 20% under the limit.
export SLEW_MARGIN = 20
# Run 09's routed layout had one output 0.45 fF over its capacitance limit, so repair keeps the same
# share below it.
export CAP_MARGIN = 20

# clock tree
# clock_tree.tcl builds clk down to the leaf gates. The builder builds hclk from BUFx12 with BUFx24
# roots.
export PRE_CTS_TCL       = $(PCU_ROOT)/flow/clock_tree.tcl
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(PCU_ROOT)/flow/post_cts.tcl
# Run 09's global route met hold with 10 ps of margin and sign-off read -2.3 ps at FF, so routing took
# about 12 ps. Every ps of margin costs buffers on the short scan links: before repair at the tree,
# 5,487 endpoints had less than 10 ps at FF and 11,305 less than 18.
export HOLD_SLACK_MARGIN = 12
# Run 08's detailed route took 30 ps from the setup slack that global route left on the record
# store's write pointer, so repair aims 25 ps above the limit.
export SETUP_SLACK_MARGIN = 25

# routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(PCU_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PCU_ROOT)/flow/spare_check.tcl
export POST_DETAIL_ROUTE_TCL = $(PCU_ROOT)/flow/spare_check.tcl
export POST_FILLCELL_TCL     = $(PCU_ROOT)/flow/spare_check.tcl
export POST_FINAL_REPORT_TCL = $(PCU_ROOT)/flow/spare_check.tcl

# eco
# The ECO also loads the typical corner, at which clock-pin slew is judged.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ECO_CLOCK_SLEW_PS = 60
# Before that, every LVT logic cell and register with at least the floor of setup slack at SS takes
# its RVT twin, one floor after another, and the twins on any path that falls under
# ECO_POWER_MARGIN go back. Nothing is rerouted, so the margin holds at sign-off.
export ECO_POWER_FLOORS = 200 150 110 80 60
export ECO_POWER_MARGIN = 30
# The logic cells on paths with less setup slack than ECO_VT_MARGIN at SS take their SLVT twins,
# unless their hold slack is under ECO_VT_HOLD_FLOOR. Nothing is rerouted, so the margin is kept at
# sign-off: the ECO's resizing needed 8 ps against its own estimates, which the extraction then
# read 4.8 ps (run 14), 12.7 ps (run 15) and 7.8 ps (run 19) later. On run 19's layout 16 cells
# took the worst setup path from +1.7 to +55.8 ps and the block to +27.3 ps, with hold unchanged.
export ECO_VT_MARGIN     = 16
export ECO_VT_HOLD_FLOOR = 15
# Likewise the logic cells on paths with less hold slack than ECO_RVT_HOLD_MARGIN at FF take their RVT
# twins, unless their setup slack at SS is under ECO_RVT_SETUP_FLOOR. Flat timing of a block within
# its top level can read hold some picoseconds worse than the block alone. On run 21's layout 62
# cells on 21 paths took hold at FF from +1.5 to +6.5 ps, with setup unchanged at +16.9 ps.
export ECO_RVT_HOLD_MARGIN = 8
export ECO_RVT_SETUP_FLOOR = 60
# The ECO's resizing repairs only what misses, so that it changes as few nets as it can. Its setup
# repair aims 8 ps over zero, since a rerouted net's extracted delay can exceed its estimate: in
# run 14 a pin swap that the ECO read at +0.1 ps was -4.7 ps at sign-off. Run 20 aimed it at 16 ps,
# and its three resized cells brought 81 nets to reroute whose check did not come clean in five
# attempts.
export ECO_SETUP_MARGIN  = 8
export ECO_HOLD_MARGIN   = 5
# Branches whose latest clk register is later than this at SS are moved to an earlier point of
# their tree, in the ECO's first round. Left empty, none is moved. The project's bound is 355.5 ps,
# and the ECO estimates the moved branches' new wires from placement, so a limit would aim below
# it: on run 13's layout 350 ps moved 22 branches and one leaf gate, and brought 60 hold buffers and
# a reroute of 606 nets, which has not run in a make signoff.
export ECO_INSERTION_LIMIT_PS =
