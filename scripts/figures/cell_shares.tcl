# Threshold-voltage shares of the standard cells, SLVT against its bound

source [file join [file dirname [info script]] common.tcl]

figure_run "Cell shares by threshold voltage" {
  set slvt_limit 0.35

  set database [figure_input FIGURES_DB]
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $database"
  }
  puts "database $database"

  # count by flavour
  # Taps, fillers and decaps are physical-only cells with no logic, so they count in no share.
  set counts [dict create SL 0 L 0 R 0]
  set physical [dict create tap 0 fill 0 decap 0 other 0]
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    set type [$master getType]
    if {$type eq "CORE_WELLTAP"} {
      dict incr physical tap
      continue
    }
    if {$type eq "CORE_SPACER" || [string match ENDCAP* $type] || $type eq "CORE_ANTENNACELL"} {
      if {[string match DECAP* $name]} {
        dict incr physical decap
      } elseif {[string match FILLER* $name]} {
        dict incr physical fill
      } else {
        dict incr physical other
      }
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      error "cell [$inst getName] of master $name has no threshold suffix"
    }
    dict incr counts $flavour
  }

  set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  if {$cells == 0} {
    error "no standard cells in $database"
  }
  set slvt_share [expr {double([dict get $counts SL]) / $cells}]

  figure standard_cells $cells
  figure slvt_cells [dict get $counts SL]
  figure lvt_cells [dict get $counts L]
  figure rvt_cells [dict get $counts R]
  figure macros $macros
  figure tap_cells [dict get $physical tap]
  figure fill_cells [dict get $physical fill]
  figure decap_cells [dict get $physical decap]
  figure other_physical_cells [dict get $physical other]
  figure_note counting "shares are of standard cells with logic: tap, fill and decap cells and macros are not counted"
  figure lvt_share [format %.4f [expr {double([dict get $counts L]) / $cells}]]
  figure rvt_share [format %.4f [expr {double([dict get $counts R]) / $cells}]]
  figure slvt_share [format %.4f $slvt_share] <= $slvt_limit
}
