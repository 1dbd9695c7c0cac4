# Scan flops in place of plain flops, every flop but the synchronizers

# ASAP7 has no scan twin of DFFHQx4, which synthesis is kept from using, and its scan flops have
# no asynchronous reset, so the reset synchronizers stay plain, as do the other synchronizers.
# Each scan input takes its own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no net scan_en"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  # Synthesis names a synchronizer's last stage after the wrapper's output q.
  if {[regexp {_sync\.(meta_q|sync_q|q)(\$|$)} $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no scan flop for $master"
  }
  # The scan flop has two more pins, so it replaces the instance under the same name.
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}

# clock gates
# Synthesis ties the test enable of the leaf gates that it infers low. Every gate takes scan_en,
# so that shift clocks every scan flop.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQ} [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "scan_replace: [llength $left] plain flops left, first [lrange $left 0 4]"
}
puts "scan_replace: $gates clock gates on scan_en"
puts "scan_replace: $swapped flops swapped to scan flops, synchronizers kept plain: [lsort $kept]"
