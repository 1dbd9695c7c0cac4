# Signal pins of every cell and port with the net on each, one line per pin

source [file join [file dirname [info script]] common.tcl]

set database [figure_input FIGURES_DB]
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $database"
}

set stream [open [figure_env FIGURES_PINS] w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $stream "\t[$bterm getName]\t[$net getName]"
}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $stream "[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    incr pins
  }
}
close $stream
puts "netlist_pins: $pins cell pins of [llength [$block getInsts]] instances"
