# Builds the metal-only ECO's small test layout: tests/cases/metal_eco_small.v on a 20 um die with
# one spare module of flow/spare_cells.tcl, routed. Inputs (environment): PLATFORM_DIR and
# METAL_ECO_WORK, where base.odb is written.

set platform $::env(PLATFORM_DIR)
set work $::env(METAL_ECO_WORK)
source [file join [file dirname [file normalize [info script]]] .. .. flow spare_cells.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog [file join [file dirname [file normalize [info script]]] metal_eco_small.v]
link_design metal_eco_small
initialize_floorplan -die_area {0 0 20 20} -core_area {2.16 2.16 17.82 17.82} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {[$core yMin] + [ord::microns_to_dbu 3.0]}]
foreach inst [$block getInsts] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement

# one module, at the grid's single point
set spare::pitch_um 40.0
set spare::edge_um 0.54
set ::env(RESULTS_DIR) $work
spare::create
detailed_placement
check_placement

set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 16
write_db $work/base.odb
