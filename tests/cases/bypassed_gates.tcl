# A copy of a database with its largest leaf clock gates bypassed, 15% of the flops or more

# The flops of a bypassed gate go to the root net of the compute clock, because a coarse gate
# sits above every leaf gate.

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]

# flops that a gate clocks, through buffers and inverters
proc gate_flops {gate} {
  set count 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
        incr count
      }
    }
  }
  return $count
}

set flops 0
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    lappend gates [list $inst [gate_flops $inst]]
  }
}

set root [[$block findBTerm clk] getNet]
set bypassed 0
set count 0
foreach entry [lsort -index 1 -integer -decreasing $gates] {
  if {$bypassed >= 0.15 * $flops} break
  lassign $entry gate gated
  set output [[$gate findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $gate} continue
    $iterm disconnect
    $iterm connect $root
  }
  incr bypassed $gated
  incr count
}
puts "bypassed_gates: $count gates bypassed, $bypassed of $flops flops now on the ungated clock"
write_db $::env(FIGURES_BAD_DB)
