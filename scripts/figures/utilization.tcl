# Die, core and utilization: standard cells and macros over the core

source [file join [file dirname [info script]] common.tcl]

figure_run "Utilization and outline" {
  set utilization_range {0.40 0.70}
  set planned_utilization 0.46
  set planned_aspect 1.25

  set database [figure_input FIGURES_DB]
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $database"
  }
  puts "database $database"

  # outline
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set core_width [ord::dbu_to_microns [$core dx]]
  set core_height [ord::dbu_to_microns [$core dy]]
  set core_area [expr {$core_width * $core_height}]
  if {$core_area <= 0} {
    error "empty core area"
  }

  # cell and macro area
  # Fillers and decaps are left out, so the figure does not move when the flow fills the rows.
  # Taps are counted: they take row space from the start.
  set cell_area 0.0
  set tap_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      if {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
      }
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$cells == 0} {
    error "no standard cells in $database"
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]

  figure die_width_um [format %.3f $die_width]
  figure die_height_um [format %.3f $die_height]
  figure die_area_um2 [format %.1f [expr {$die_width * $die_height}]]
  figure core_width_um [format %.3f $core_width]
  figure core_height_um [format %.3f $core_height]
  figure core_area_um2 [format %.1f $core_area]
  figure core_aspect [format %.4f [expr {$core_height / $core_width}]]
  figure long_edges [expr {$core_height > $core_width ? "west and east" : "north and south"}]
  figure standard_cell_area_um2 [format %.1f $cell_area]
  figure tap_area_um2 [format %.1f $tap_area]
  figure fill_area_um2 [format %.1f $fill_area]
  figure macro_area_um2 [format %.1f $macro_area]
  figure_note counting "utilization is standard cells with taps, without fill and decap cells, plus macros, over the core"
  figure_note planned "the outline was planned at $planned_utilization of the netlist at $planned_aspect:1 with the long edges west and east; the bound is only the range [lindex $utilization_range 0] to [lindex $utilization_range 1]"
  figure utilization [format %.4f $utilization] range $utilization_range
}
