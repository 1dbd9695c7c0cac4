# A wire's shapes in short, for the ECO and its scratch route to compare a net's wiring after it
# is copied from one database to the other: segments, vias, and the sum of the segments' areas
# in dbu squared.
proc wire_summary {wire} {
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set segments 0
  set vias 0
  set area 0
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
      } else {
        set box [$shape getBox]
        incr segments
        incr area [expr {wide([$box dx]) * [$box dy]}]
      }
    }
  }
  return [list $segments $vias $area]
}
