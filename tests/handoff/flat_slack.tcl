# Flat timing of the hand-off netlist at one corner: each interface's worst input and output slack

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views $::env(PCU_HANDOFF)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $views/pcu.v
link_design pcu

# Read as sign-off reads it: the project's SDC in mode func on the extracted tree, so that each
# corner picks its own reference registers, then the parasitics again for the SDC's loads.
read_spef $views/pcu.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PCU_SDC)
read_spef $views/pcu.spef
set_operating_conditions -analysis_type on_chip_variation

# setup at SS, hold at FF
set corner $::env(CORNERS)
set label [dict get {slow ss fast ff} $corner]
set check [dict get {ss setup ff hold} $label]
set side [dict get {setup max hold min} $check]
set file [open $::env(PCU_FLAT_SLACK) w]
foreach interface {geo rast ahb} {
  foreach direction {input output} {
    set ports [get_ports -filter "direction == $direction" ${interface}_*]
    set path [lindex [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $ports \
      -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "flat_slack.tcl: no $check path [expr {$direction eq "input" ? "from" : "to"}] the $interface ${direction}s"
    }
    set port [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
    puts $file [format "%s\t%s\t%s\t%s\t%s\t%.2f" $label $interface $direction $check $port [get_property $path slack]]
  }
}
close $file
puts [read [set file [open $::env(PCU_FLAT_SLACK)]]]
close $file
