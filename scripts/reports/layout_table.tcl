# Cells, connections, ports and supply straps of a database as one table for the pictures and reports

set database $::env(PCU_TABLE_DB)
set output $::env(PCU_TABLE_OUT)
if {![file readable $database]} {
  error "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

proc microns {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set table [open $output.new w]
puts $table [join [list design [$block getName] $database] \t]
puts $table [join [list die {*}[box_microns [$block getDieArea]]] \t]
puts $table [join [list core {*}[box_microns [$block getCoreArea]]] \t]

# cells and their signal pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  puts $table [join [list cell $name [$master getName] [$master getType] [$inst getOrient] \
    {*}[box_microns [$inst getBBox]]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $table [join [list pin $name [[$iterm getMTerm] getName] [$iterm getIoType] [plain [$net getName]] \
      [$net getSigType]] \t]
  }
}

# ports with their pin shapes
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table [join [list port [plain [$bterm getName]] [$bterm getIoType] [$bterm getSigType] $net_name \
        [[$box getTechLayer] getName] {*}[box_microns $box]] \t]
    }
  }
}

# supply straps on the top layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts $table [join [list strap [$net getName] $layer {*}[box_microns $sbox]] \t]
    }
  }
}

close $table
file rename -force $output.new $output
puts "layout table: $output"
