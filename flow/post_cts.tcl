# After the clock tree: port budgets against the tree, port registers, then timing repair

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_nets.tcl]

# clock tree threshold voltage
# The clk tree's buffers and gates take their SLVT twins before the port budgets are read, so that
# the port registers, hold repair and routing see the tree that is signed off. Runs 18 and 19 swapped
# the tree only in the routed ECO, after hold repair had balanced the LVT tree.
source [file join [file dirname [info script]] eco_vt.tcl]
set vt_counts [clock_tree_to_slvt clk]
puts "post_cts: [count_total $vt_counts] clk tree cells take their SLVT twins ([dict size $vt_counts] masters: $vt_counts)"

# Port budgets count from the mean clock arrival once the tree is built, so the SDC is read
# again here. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(PCU_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] free_region_bypass.tcl]

# late free regions
rebalance_port_registers clk 25.0 [ord::microns_to_dbu 60.0] 10 0
if {[bypass_late_free_regions 10.0]} {
  estimate_parasitics -placement
}

# single port registers
# In run 19 two registers moved onto a free group of ten, whose leaf then drove twelve.
rebalance_port_registers clk 25.0 [ord::microns_to_dbu 60.0] 10
estimate_parasitics -placement
report_clock_skew

# Scan chains leaf by leaf, so that most scan links join flops on one clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# The coarse gates' enables now reach a copy of the gate in every region, so their nets are
# buffered before timing repair.
repair_design_helper

# Hold repair here may use the kit's delay cells, which the platform bars with every *xp* cell. One
# HB4xp67 holds as much as several BUFx2 at a fraction of their power: in a tree-stage study 2,568 of
# them took the place of 5,033 BUFx2, and the hold buffers' power at full load fell from 1.31 to
# 0.38 mW. Run 23 had routed the 158 HB4xp67 of the placement's repair without a violation.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# the spare modules, after the tree, the chains' new order and the repair (flow/spare_cells.tcl)
source [file join [file dirname [info script]] spare_cells.tcl]
spare::check "the clock tree and its repair"
