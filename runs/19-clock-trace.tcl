# Trace of run 19's clk tree: the memories' clock paths and the largest leaf units, one corner a session
#
#   STUDY_CORNER=slow|fast STUDY_DB=.../6_final.odb STUDY_SPEF=.../6_final.spef \
#     openroad -no_init -exit -threads 4 runs/19-clock-trace.tcl
#
# Reads the layout with its extraction and the functional SDC. For each memory clock pin, and for
# one register on the same regional cell, it prints every cell from the clk pin down, with the
# latest rising arrival at its output, the cell's delay, the wire delay to the next cell and the
# distance between them. It then lists the leaf units that drive more than ten registers. The
# layout is not written.

set platform /opt/orfs/flow/platforms/asap7
set corner $::env(STUDY_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

define_corners $corner
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $::env(STUDY_DB)
read_spef -corner $corner $::env(STUDY_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. constraints pcu.sdc]]

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc place_of {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# clock path of one sink, from the port down
proc clock_path {sink} {
  set path {}
  set pin $sink
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -of_objects $net]
      set path [linsert $path 0 [list [get_full_name $port] port $port $pin]]
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set input [get_pins -quiet [get_full_name $cell]/[expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set path [linsert $path 0 [list [get_full_name $cell] $master $driver $pin $input]]
    set pin $input
  }
  return $path
}

proc print_path {label sink} {
  puts "trace $label [get_full_name $sink] at [format %.1f [arrival $sink]] ps"
  foreach stage [clock_path $sink] {
    lassign $stage name master output load input
    if {$master eq "port"} {
      puts [format "  %-58s %-22s at the first cell %6.1f" $name port [arrival $load]]
      continue
    }
    set cell_delay [expr {$input eq "" ? 0.0 : [arrival $output] - [arrival $input]}]
    set wire_delay [expr {[arrival $load] - [arrival $output]}]
    lassign [place_of $output] x0 y0
    lassign [place_of $load] x1 y1
    set distance [expr {($x0 eq "" || $x1 eq "") ? "-" : [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    puts [format "  %-58s %-22s out %6.1f  cell %5.1f  wire %5.1f  %5s um  fanout %d" \
      $name $master [arrival $output] $cell_delay $wire_delay $distance $fanout]
  }
}

# memories
set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
set values [lsort -real [lmap pin $registers {arrival $pin}]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "trace %s: %d clk registers, arrival %.1f to %.1f ps, mean %.1f ps" $corner [llength $values] \
  [lindex $values 0] [lindex $values end] $mean]

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set sinks [get_pins -quiet [$inst getName]/*clk]
  if {$sinks eq ""} {
    error "trace: no clock pin on [$inst getName]"
  }
  foreach sink $sinks {
    print_path memory $sink

    # A register below the same regional cell, for comparison
    set regional [lindex [lindex [clock_path $sink] end-2] 0]
    foreach pin $registers {
      set path [clock_path $pin]
      if {[lsearch -index 0 -exact $path $regional] >= 0} {
        print_path "register beside" $pin
        break
      }
    }
  }
}

# leaf units with more than ten registers
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  if {$count > 10} {
    set driver [$net getFirstOutput]
    puts "trace leaf [$net getName]: $count registers, driven by [[$driver getInst] getName]"
  }
}
