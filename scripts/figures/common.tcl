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
proc figure {key value {relation ""} {bound ""} {label ""}} {
  lappend ::figure_lines "$key = [toml_value $value]"
  if {$label eq ""} {
    set label $key
  }
  if {$relation eq ""} {
    puts [format "  %-44s %s" $label $value]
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
  puts [format "  %-44s %-12s bound %s  %s" $label $value $text [expr {$ok ? "ok" : "MISS"}]]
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
