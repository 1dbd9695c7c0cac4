# A placed database with one scan flop taken off its chain, for the floorplan check

read_db $::env(PCU_CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    puts "broken_chain: [$inst getName] takes its own output, [$previous getName] now ends nowhere"
    break
  }
}
write_db $::env(PCU_BROKEN_DB)
