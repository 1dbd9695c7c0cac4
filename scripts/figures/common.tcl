# Figure lines, bounds and the TOML record shared by the figure scripts

set ::figure_lines {}
set ::figure_misses 0

proc figure_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc figure_input {name} {
  set path [figure_env $name]
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

proc toml_value {value} {
  if {[string is double -strict $value] || $value in {true false}} {
    return $value
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

# A figure with an optional bound: relation is <=, >=, or "range" with the bound as {low high}.
proc figure {key value {relation ""} {bound ""}} {
  lappend ::figure_lines "$key = [toml_value $value]"
  if {$relation eq ""} {
    puts [format "  %-44s %s" $key $value]
    return
  }
  switch -- $relation {
    <= { set ok [expr {$value <= $bound}]; set text "at most $bound" }
    >= { set ok [expr {$value >= $bound}]; set text "at least $bound" }
    range {
      lassign $bound low high
      set ok [expr {$value >= $low && $value <= $high}]
      set text "$low to $high"
    }
    default { error "figure $key: unknown relation $relation" }
  }
  if {!$ok} {
    incr ::figure_misses
  }
  puts [format "  %-44s %-12s bound %s  %s" $key $value $text [expr {$ok ? "ok" : "MISS"}]]
  lappend ::figure_lines "${key}_bound = [toml_value $text]"
}

proc figure_note {key text} {
  lappend ::figure_lines "$key = [toml_value $text]"
  puts "  $text"
}

# A miss that no number expresses, such as a clock that is not propagated.
proc figure_fault {text} {
  incr ::figure_misses
  puts "  MISS: $text"
}

# Run the body; anything it cannot read or compute ends the run as a failure with no record.
proc figure_run {title body} {
  set out [figure_env FIGURES_OUT]
  file delete $out
  puts $title
  if {[catch {uplevel #0 $body} message]} {
    puts "error: $message"
    puts "FAIL"
    exit 1
  }
  set result [expr {$::figure_misses ? "FAIL" : "PASS"}]
  file mkdir [file dirname $out]
  set stream [open $out w]
  puts $stream "# $title"
  puts $stream "result = \"$result\""
  foreach line $::figure_lines {
    puts $stream $line
  }
  close $stream
  puts "figures in $out"
  puts $result
  exit [expr {$::figure_misses ? 1 : 0}]
}

# Parasitics from a SPEF file, with a miss for every driver whose net the file covers only in
# part. A net named like a cell, as the clock tree's roots are, loses its inner nodes this way.
proc figure_read_spef {spef args} {
  # the partial annotation figure stands for the reader's warning on each lost node
  suppress_message STA 1652
  read_spef {*}$args $spef
  set report [file rootname [figure_env FIGURES_OUT]]_parasitics.rpt
  report_parasitic_annotation -report_unannotated > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp {Found (\d+) partially unannotated drivers\.([^F]*)} $text -> partial listing]} {
    error "no partial annotation count in $report"
  }
  if {$partial} {
    foreach driver [lrange [regexp -all -inline -line {^ \S+} $listing] 0 9] {
      puts "  partly annotated:$driver"
    }
  }
  figure partially_annotated_drivers $partial <= 0
}
