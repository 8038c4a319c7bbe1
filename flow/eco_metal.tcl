# Metal-only functional ECO of release 1.3 on release 1.2's routed database

# Kit views and release 1.2's final database
# open.tcl reads the design from the folder that BUILD names, so BUILD names
# the base build while it runs and the ECO's folder again after.
set input 6_final.odb
set eco_build $::env(BUILD)
set ::env(BUILD) $::env(BASE_BUILD)
source flow/open.tcl
set ::env(BUILD) $eco_build
set build $eco_build
source flow/settings.tcl
source flow/route_checks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Start check
# Every cell's name, master, place and orientation, fill and decap included,
# must give release 1.2's digest before anything is edited.
source flow/eco_digest.tcl
file mkdir $build
set digest [layout_digest $block $build/start_cells.txt]
if {[info exists ::env(ECO_WRITE_DIGEST)]} {
  set file [open $::env(ECO_WRITE_DIGEST) w]
  puts $file "# Release 1.2 layout: every cell, fill and decap included; written by make eco-digest"
  puts $file $digest
  close $file
  puts "eco_metal digest written: $digest"
  exit
}
set file [open $::env(ECO_DIGEST) r]
set expected [string trim [regsub -all -line {^#.*$} [read $file] {}]]
close $file
if {$digest ne $expected} {
  error "eco_metal: start database digest [lindex $digest 1] cells [lindex $digest 3] differs from release 1.2's [lindex $expected 1] cells [lindex $expected 3]"
}
puts "eco_metal start digest matches release 1.2: $digest"
if {[info exists ::env(ECO_CHECK_ONLY)]} {
  exit
}

# Incremental global route
# It starts before the first edit, so that it follows every new net and
# connection. The ECO's nets get guides on M2 to M5 alone, so that the frozen
# masks above keep every shape. It ranks no nets by slack, as before the
# stage read the Liberty views, since no constraints are loaded and the routes
# of release 1.3 must not move.
set eco_top M5
set_routing_layers -signal M2-$eco_top -clock M2-$eco_top
global_route -start_incremental -critical_nets_percentage 0

# Names
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_metal: no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal: no net $name"
  }
  return $net
}

# Nets that the ECO makes are created on first use.
set made_nets {}
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::made_nets $name
  }
  return $net
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Spare use
# A used spare is freed from don't-touch, each listed pin leaves its tie net
# (or open output) for the named net, and the spare is recorded with its use.
set used {}
proc use_spare {name purpose args} {
  set inst [inst_of $name]
  if {![string match spare_* $name]} {
    error "eco_metal: $name is not a spare"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_metal: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_*_tie_* [$old getName]]} {
        error "eco_metal: $name/$pin is already on [$old getName]"
      }
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
      touch $old
    }
    set net [eco_net $net_name]
    $iterm connect $net
    touch $net
  }
  lappend ::used [list $name $purpose]
  puts "eco_metal use $name for $purpose: $args"
}

# A functional pin leaves its net for a net that the ECO makes.
set broken {}
proc move_pin {name pin net_name} {
  set iterm [[inst_of $name] findITerm $pin]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
  lappend ::broken [list $name/$pin [$old getName] $net_name]
  puts "eco_metal break $name/$pin from [$old getName] to $net_name"
}

# Logic, core_clk side
# The frame start event is the pending-configuration gate's enable before
# the reset term, take_valid && take_at_first.
use_spare spare_036_inv_0 "frame start inverted" \
  A u_pix_in/_0070_ Y eco_frame_start_n
use_spare spare_036_nand2_0 "transfer bit D, pending or event" \
  A eco_pending_n B eco_frame_start_n Y eco_transfer_d
use_spare spare_036_nand2_1 "pending clear, reset or load" \
  A net2615 B u_cdc_status/_123_ Y eco_pending_clear
use_spare spare_036_aoi21_0 "pending bit D" \
  A1 eco_pending_n A2 eco_frame_start_n B eco_pending_clear Y eco_pending_d
use_spare spare_036_sdfh_0 "u_cdc_status.pending_events_reg\[3\]" \
  D eco_pending_d QN eco_pending_n
use_spare spare_036_sdfh_1 "u_cdc_status.transfer_reg.frame_start" \
  D eco_transfer_d QN eco_transfer_n
use_spare spare_036_inv_1 "transfer bit true" \
  A eco_transfer_n Y eco_transfer

# Logic, hclk side
# The status bundle bit, STATUS bit 3 with its W1C clear and the event that
# wins over it, and the AHB reset.
use_spare spare_024_sdfh_0 "u_cdc_status.status.frame_start" \
  D eco_transfer QN eco_status_bundle_n
use_spare spare_024_nor2_0 "status event, update and bundle bit" \
  A u_cdc_status/_009_ B eco_status_bundle_n Y eco_status_event
use_spare spare_024_aoi21_0 "status kept, not cleared by W1C" \
  A1 u_ahb_regs/_0709_ A2 net3051 B eco_status_n Y eco_status_kept
use_spare spare_024_nor2_1 "status next inverted" \
  A eco_status_event B eco_status_kept Y eco_status_next_n
use_spare spare_024_inv_0 "status next" \
  A eco_status_next_n Y eco_status_next
use_spare spare_024_aoi22_0 "status D, next and reset, as a NOR2" \
  A1 u_ahb_regs/_0436_ A2 u_ahb_regs/_0436_ B1 eco_status_next_n B2 eco_status_next_n Y eco_status_d
use_spare spare_024_sdfh_1 "u_ahb_regs.status_reg\[3\]" \
  D eco_status_d QN eco_status_n

# IRQ_ENABLE bit 3
use_spare spare_102_nand2_0 "enable write inverted" \
  A u_ahb_regs/_0724_ B net3051 Y eco_enable_write_n
use_spare spare_102_oai21_0 "enable next" \
  A1 eco_enable_n A2 u_ahb_regs/_0724_ B eco_enable_write_n Y eco_enable_next
use_spare spare_102_inv_0 "enable next inverted" \
  A eco_enable_next Y eco_enable_next_n
use_spare spare_102_nor2_0 "enable D, next and reset" \
  A u_ahb_regs/_0436_ B eco_enable_next_n Y eco_enable_d
use_spare spare_102_sdfh_0 "u_ahb_regs.irq_enable_reg\[3\]" \
  D eco_enable_d QN eco_enable_n

# Interrupt
# The existing register's AND with the reset now takes the OR of the three
# old terms and the new one.
use_spare spare_024_ao22_0 "interrupt terms with bit 3, B pair as an OR input" \
  A1 eco_status_next A2 eco_enable_next B1 u_ahb_regs/_0571_ B2 u_ahb_regs/_0571_ Y eco_interrupt
move_pin u_ahb_regs/_1665_ B eco_interrupt

# Read data bit 3
# Index 7 is address[5:4] = 01 with address[3:2] = 11, index 8 is 10 with 00.
# A vector response takes the register over every other read value.
use_spare spare_102_nand2_1 "index 7 inverted" \
  A u_ahb_regs/_0611_ B u_ahb_regs/_0637_ Y eco_read_status_n
use_spare spare_024_nand2_0 "index 8 inverted" \
  A u_ahb_regs/_0631_ B u_ahb_regs/_0624_ Y eco_read_enable_n
use_spare spare_102_oai22_0 "read value bit 3" \
  A1 eco_read_status_n A2 eco_status_next_n B1 eco_read_enable_n B2 eco_enable_next_n Y eco_read_bit
use_spare spare_000_inv_0 "no vector response" \
  A u_ahb_regs/net2487 Y eco_vector_idle
use_spare spare_000_aoi21_0 "read data D inverted" \
  A1 eco_read_bit A2 eco_vector_idle B u_ahb_regs/_0026_ Y eco_read_data_n
use_spare spare_000_inv_1 "read data D" \
  A eco_read_data_n Y eco_read_data
move_pin {u_ahb_regs/ahb_hrdata\[3\]$_DFF_P_} D eco_read_data

# Clock pins
# Each used flop joins the nearest leaf of its clock, by the distance to the
# leaf's nearest register. The register bits of the crossing bundle take the
# gated leaves that the RTL gives them.
proc distance {a b} {
  set ba [$a getBBox]
  set bb [$b getBBox]
  return [expr {abs(([$ba xMin] + [$ba xMax]) / 2 - ([$bb xMin] + [$bb xMax]) / 2) \
    + abs(([$ba yMin] + [$ba yMax]) / 2 - ([$bb yMin] + [$bb yMax]) / 2)}]
}

set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_*leaf* [$net getName]]} {
    lappend leaves $net
  }
}

set clock_joins {}
proc join_leaf {name pattern} {
  set flop [inst_of $name]
  set best ""
  set best_distance 1e30
  foreach net $::leaves {
    if {![string match $pattern [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set d [distance $flop [$iterm getInst]]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "eco_metal: no leaf matches $pattern"
  }
  set iterm [$flop findITerm CLK]
  set old [$iterm getNet]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch 1
  touch $old
  $iterm connect $best
  touch $best
  lappend ::clock_joins [list $name [$best getName] [expr {$best_distance / double($::dbu)}]]
  puts [format "eco_metal clock %s on %s, %.2f um from its nearest register" $name [$best getName] \
    [expr {$best_distance / double($::dbu)}]]
}

join_leaf spare_036_sdfh_0 clknet_leaf_*_core_clk_regs
join_leaf spare_036_sdfh_1 {clknet_*leaf_u_cdc_status*transfer_clock}
join_leaf spare_024_sdfh_0 {clknet_*leaf_u_cdc_status*status_clock}
join_leaf spare_024_sdfh_1 clknet_*leaf_hclk_regs
join_leaf spare_102_sdfh_0 clknet_*leaf_hclk_regs

# Scan chains
# Chains are walked from their scan_in ports through SI pins, over any hold
# buffers on the way. Each used flop goes in front of the nearest register
# on its own leaf, in a chain of its clock that no other ECO flop has joined
# and that is not yet longer than the others, so lengths stay within one.
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[next_flops [$out getNet]]
        }
      }
    }
  }
  return $found
}

set chain_of [dict create]
set chain_pins {}
set lengths [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {1} {
    set next [next_flops $net]
    if {[llength $next] != 1} break
    set flop [[lindex $next 0] getInst]
    dict set chain_of [$flop getName] $chain
    lappend chain_pins [$flop findITerm CLK]
    incr count
    set net [[$flop findITerm QN] getNet]
  }
  dict set lengths $chain $count
  puts "eco_metal chain $chain registers $count before"
}

set joined_chains {}
proc join_chain {name {scan_net ""}} {
  set flop [inst_of $name]
  set leaf [[$flop findITerm CLK] getNet]
  set clock [expr {[string match *hclk* [$leaf getName]] || [string match *status_clock* [$leaf getName]] ? "hclk" : "core_clk"}]
  set shortest 1e9
  dict for {chain count} $::lengths {
    if {($chain == $::hclk_chain) == ($clock eq "hclk")} {
      set shortest [expr {min($shortest, $count)}]
    }
  }
  set best ""
  set best_distance 1e30
  foreach candidates [list [$leaf getITerms] $::chain_pins] {
    foreach iterm $candidates {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![dict exists $::chain_of [$inst getName]]} continue
      set chain [dict get $::chain_of [$inst getName]]
      if {($chain == $::hclk_chain) != ($clock eq "hclk")} continue
      if {$chain in $::joined_chains && $chain != $::hclk_chain} continue
      if {[dict get $::lengths $chain] > $shortest} continue
      set d [distance $flop $inst]
      if {$d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best ne ""} break
    puts "eco_metal scan $name: no free chain on its own leaf [$leaf getName], nearest chain register taken"
  }
  if {$best eq ""} {
    error "eco_metal: no chain register for $name"
  }
  set chain [dict get $::chain_of [$best getName]]
  set si [$best findITerm SI]
  set before [$si getNet]
  $si disconnect
  touch $before
  foreach {pin net} [list SI [$before getName] SE [[[$best findITerm SE] getNet] getName]] {
    set iterm [$flop findITerm $pin]
    set old [$iterm getNet]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
    touch $old
    $iterm connect [net_of $net]
    touch [net_of $net]
  }
  if {$scan_net eq ""} {
    $si connect [[$flop findITerm QN] getNet]
  } else {
    $si connect [eco_net $scan_net]
    touch [eco_net $scan_net]
  }
  dict incr ::lengths $chain
  lappend ::joined_chains $chain
  puts [format "eco_metal scan %s in chain %d before %s, %.2f um" $name $chain [$best getName] \
    [expr {$best_distance / double($::dbu)}]]
}

# The flop on the gated transfer leaf has the fewest choices, so it goes
# first. The pending bit's flop finds no free chain on its own leaf, and its
# next register in chain 2 is clocked 35 ps later at FF (-4.8 ps of hold in
# run 24), so its scan output passes the group's two spare buffers.
use_spare spare_036_buf_0 "scan hold delay, first" \
  A eco_pending_n Y eco_pending_scan_delay
use_spare spare_036_buf_1 "scan hold delay, second" \
  A eco_pending_scan_delay Y eco_pending_scan
join_chain spare_036_sdfh_1
join_chain spare_036_sdfh_0 eco_pending_scan
foreach flop {spare_024_sdfh_0 spare_024_sdfh_1 spare_102_sdfh_0} {
  join_chain $flop
}

set file [open $build/scan_chains.txt w]
dict for {chain count} $lengths {
  puts $file "scan chain $chain clock [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}] registers $count"
}
close $file

# Tie nets left without loads
# A tie net whose every input went to the ECO would keep its driver alone,
# which the router can't take (DRT-0222) and sign-off counts as a removed
# cell. It takes one tied input from the fullest tie net of its group
# instead, so that every tie keeps a load and every unused input stays tied.
proc tie_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

set moved_ties {}
dict for {name net} $touched {
  if {![regexp {^spare_([0-9]+)_tie_[0-9]+$} $name -> group] || [llength [tie_loads $net]]} continue
  set fullest ""
  set most 1
  for {set k 0} {[set other [$block findNet spare_${group}_tie_$k]] ne "NULL"} {incr k} {
    set count [llength [tie_loads $other]]
    if {$count > $most} {
      set fullest $other
      set most $count
    }
  }
  if {$fullest eq ""} {
    error "eco_metal: no tie net of group $group can give $name a load"
  }
  set iterm [lindex [tie_loads $fullest] end]
  set inst [$iterm getInst]
  foreach tie [list $net $fullest] {
    $tie setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [expr {![string match *_sdfh_* [$inst getName]]}]
  foreach tie [list $net $fullest] {
    $tie setDoNotTouch 1
  }
  touch $fullest
  lappend moved_ties "[$inst getName]/[[$iterm getMTerm] getName] [$fullest getName] $name"
  puts "eco_metal tie: [$inst getName]/[[$iterm getMTerm] getName] moves from [$fullest getName] to $name"
}

# Used spares stay as they are placed, and don't-touch again.
foreach use $used {
  [inst_of [lindex $use 0]] setDoNotTouch 1
}

# Layers of the touched nets
# A touched net is routed again from scratch, so one with wires above the
# ECO's top layer would change a frozen mask. The stage stops on one.
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

set high {}
dict for {name net} $touched {
  set layers [wire_layers $net]
  puts "eco_metal touched $name layers {$layers}"
  foreach layer $layers {
    if {[regexp {^M([0-9])} $layer -> level] && $level > 5} {
      lappend high "$name:$layer"
    }
  }
}
if {[llength $high]} {
  error "eco_metal: touched nets have wires above $eco_top: $high"
}

# Routing
# Only the touched nets lose their wires; no fill is removed or added. The
# detailed router keeps the flow's layer range, since it stops on the other
# nets' guides above M5 (DRT-0155).
# Nets that lose their pins' access points
# The detailed router can stop on a pin of an untouched net that it has torn
# up near the ECO's wires and then finds without an access point (DRT-1231).
# Such a net is routed again from the start as well, if it has no wire above
# M5. The nets found so far are listed in eco/access_nets.txt; one found in
# this build is added to the build's own list and the stage stops, so that
# the next run of the stage takes it from the start. A second router call in
# the same session crashes the global router.
set access_nets {}
foreach path [list eco/access_nets.txt $build/eco_access_nets.txt] {
  if {![file exists $path]} continue
  set file [open $path r]
  foreach name [split [regsub -all -line {^#.*$} [read $file] {}]] {
    if {$name eq ""} continue
    set net [net_of $name]
    set layers [wire_layers $net]
    if {[lsearch -regexp $layers {^M[6-9]}] >= 0} {
      error "eco_metal: access net $name has wires on $layers"
    }
    lappend access_nets $name
    touch $net
  }
  close $file
}
puts "eco_metal access nets routed again: [llength $access_nets]"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $build/congestion_eco.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers

utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $build/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
    set slash [string last / $pin]
    set iterm [[inst_of [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set file [open $build/eco_access_nets.txt a]
    puts $file [[$iterm getNet] getName]
    close $file
    error "eco_metal retry: $pin has no access point, its net [[$iterm getNet] getName] is listed for the next run"
  }
  error "eco_metal: detailed route failed: $message"
}

set markers [marker_count $build/5_3_eco_drc.rpt]
puts "eco_metal drc_markers $markers"

# Open nets
set open_nets [nets_without_wires $block]
foreach name $open_nets {
  puts "eco_metal open net $name"
}
if {[llength $open_nets]} {
  error "eco_metal: [llength $open_nets] nets have no wires"
}

# Record
set file [open $build/eco_spares.txt w]
puts $file "# spares used by the release 1.3 ECO, written by flow/eco_metal.tcl"
foreach use $used {
  lassign $use name purpose
  puts $file "used $name [[[inst_of $name] getMaster] getName] $purpose"
}
foreach join $clock_joins {
  puts $file [format "clock %s %s %.2f" {*}$join]
}
foreach move $broken {
  puts $file "broken [join $move { }]"
}
puts $file "made_nets [llength $made_nets] [join $made_nets { }]"

# What stays free in the groups that the ECO used and in the groups at the
# AHB registers and the crossings
set in_use [dict create]
foreach use $used {
  dict set in_use [lindex $use 0] 1
}
set groups [lsort -unique [concat [lmap use $used {lindex [split [lindex $use 0] _] 1}] {102 103}]]
foreach group $groups {
  set free [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_${group}_* $name] || [string match *_tielo_* $name] || [dict exists $in_use $name]} continue
    dict incr free [lindex [split $name _] 2]
  }
  puts $file "free $group [lsort -stride 2 $free]"
}
puts $file "touched_nets [dict size $touched]"
foreach move $moved_ties {
  puts $file "moved_tie $move"
}
puts $file "drc_markers $markers"
puts $file "access_nets [llength $access_nets] [join $access_nets { }]"
close $file

write_db $build/5_3_eco.odb
