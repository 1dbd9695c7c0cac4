# A copy of a database with unplaced cells added until the core is 75% used

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set filler [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
if {$filler eq "NULL"} {
  error "crowded_core: no master DFFHQNx3_ASAP7_75t_L"
}
set area [expr {[ord::dbu_to_microns [$filler getWidth]] * [ord::dbu_to_microns [$filler getHeight]]}]
set added 0
while {$used < 0.75 * $core_area} {
  odb::dbInst_create $block $filler crowd_$added
  set used [expr {$used + $area}]
  incr added
}
puts "crowded_core: $added cells added, [format %.3f [expr {$used / $core_area}]] of the core used"
write_db $::env(FIGURES_BAD_DB)
