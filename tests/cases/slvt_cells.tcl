# A copy of a database with 40% of its standard cells swapped to their SLVT twins

read_db $::env(FIGURES_DB)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && [string match *_ASAP7_75t_L [$master getName]]} {
    lappend cells $inst
  }
}
set target [expr {int(0.40 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $target} break
  set name [regsub {_L$} [[$inst getMaster] getName] _SL]
  set twin [$db findMaster $name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "slvt_cells: $swapped of [llength $cells] cells swapped to SLVT"
write_db $::env(FIGURES_BAD_DB)
