# Bad input for the spare modules' report (scripts/spare_report.tcl): the layout with the first
# NAND2 of the module nearest the core's centre removed, which leaves that module incomplete

read_db $::env(PCU_SPARE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_x\d+y\d+_nand2_0$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst]
  }
}
if {$best eq ""} {
  puts "spare_incomplete: no spare NAND2 in $::env(PCU_SPARE_DB)"
  exit 1
}
set inst [lindex $best 1]
puts "spare_incomplete: removing [$inst getName]"
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
write_db $::env(PCU_BROKEN_DB)
