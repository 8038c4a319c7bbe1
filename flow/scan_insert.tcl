# Scan flops: every flop becomes the scan flop of the same drive and Vt

set input 3_pdn.odb
source flow/open.tcl
source flow/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# A new instance takes the old one's name, so reports and the sign-off
# netlist keep the register names of the RTL. The scan input stays open
# until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> flop vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
      error "scan: [$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_growth $flop]_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swapped_flops $swapped"

write_db $build/3_scan.odb
