# Scan chains, stitched by location after global placement

set input 4_1_spares.odb
source flow/open.tcl
source flow/settings.tcl

set block [ord::get_db_block]

# Clock root of a register
# Follows the clock net back through clock gates and buffers to a port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set term [$cell findITerm $input]
    if {$term eq "NULL"} {
      break
    }
    set net [$term getNet]
  }
  error "scan: no clock port found for [$inst getName]"
}

# Scan flops by clock
# Spare flops have their clock pins tied low and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_root $inst] [list $x $y $inst]
  }
}
set hclk_flops [dict get $flops hclk]
set core_flops [dict get $flops core_clk]
if {[dict size $flops] != 2} {
  error "scan: registers on clocks [dict keys $flops], expected core_clk and hclk"
}

# Chain order
# A chain runs north up the west half of its strip and back south down the
# east half, so it starts and ends near its pins on the south edge. The
# hclk registers, in the AHB corner, form the chain nearest that corner.
proc serpentine {members} {
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set west [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  return [lmap member [concat $west $east] {lindex $member 2}]
}

set chains [dict create $hclk_chain [serpentine $hclk_flops]]
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 0 $core_flops]
set per_chain [expr {double([llength $core_flops]) / $core_chains}]
set index 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $hclk_chain} {
    continue
  }
  set first [expr {round($index * $per_chain)}]
  set last [expr {round(($index + 1) * $per_chain) - 1}]
  dict set chains $chain [serpentine [lrange $core_flops $first $last]]
  incr index
}

# Stitching
# The first stage of a synchronizer never ends a chain, since scan_out would
# then read a register that may be metastable: it trades places with the
# register before it.
set scan_in_net [dict create]
dict for {chain members} $chains {
  set last [lindex $members end]
  if {[regexp {stage_reg\\?\[0\\?\]} [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }

  # scan_out leaves the tie cell of the RTL for the last register's output,
  # and the tie cell goes once nothing else uses it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    foreach term [$old getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $old
  }
  $port connect $previous
  puts "scan chain $chain clock [clock_root [lindex $members 0]] registers [llength $members]"
}

read_constraints constraints/func.sdc
check_constraints

write_db $build/4_2_scan_chains.odb
