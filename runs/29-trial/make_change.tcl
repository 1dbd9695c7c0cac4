# Writes the metal-only ECO trial's change (see runs/26-spare-cells.rst, which records its rehearsal) from a layout: the compute
# domain's shadow of CULL_MODE.BACK is seen inverted by the cull lanes, as the RTL patch beside this
# script makes it. A new inverter takes the shadow flop's output, and every load of that output moves
# to the inverter, but the flop's own next-state logic (its hold mux) and the next flop's scan input,
# which keep the flop's value.
#
# Inputs (environment): TRIAL_DB (the routed layout), TRIAL_CHANGE (the change file written).

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^u_config_sync\.cull_mode\\?\[0\\?\]\$_} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "make_change: no shadow flop of CULL_MODE.BACK in $::env(TRIAL_DB)"
}
set output [[$flop findITerm QN] getNet]

# the flop's next-state cone, back from D to registers and ports
set cone [dict create]
set nets [list [[$flop findITerm D] getNet]]
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lreplace $nets end end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
}

set moved {}
set kept {}
foreach iterm [$output getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" || [dict exists $cone [$inst getName]]} {
    lappend kept "[$inst getName]/$pin"
    continue
  }
  lappend moved "[$inst getName]/$pin"
}
if {![llength $moved]} {
  error "make_change: [$output getName] has no load outside the flop's own logic"
}
set handle [open $::env(TRIAL_CHANGE) w]
puts $handle "# Metal-only ECO trial, written by runs/29-trial/make_change.tcl from $::env(TRIAL_DB):"
puts $handle "# the cull lanes see the shadow of CULL_MODE.BACK ([$flop getName]) inverted."
puts $handle "# [$output getName] keeps [join $kept {, }]"
puts $handle "cell eco_back_inverted INVx2_ASAP7_75t_L"
puts $handle "connect eco_back_inverted/A [$output getName]"
puts $handle "connect eco_back_inverted/Y eco_cull_back_inverted"
foreach load $moved {
  puts $handle "connect $load eco_cull_back_inverted"
}
close $handle
puts "make_change: [llength $moved] loads of [$output getName] move to the inverter; [llength $kept] stay"
