# Clock trees by level and power by cell group, at the typical corner

set corners {typ}
set input [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : "6_final.odb"}]
source flow/open.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Parasitics
# The final database is read with its extraction, a routed one with the SPEF
# named in POWER_SPEF, and any earlier one with the placement estimate that
# the tree stage uses.
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} elseif {$input eq "6_final.odb"} {
  read_spef $build/6_final_typ.spef
} else {
  set_wire_rc -clock -layer M3
  estimate_parasitics -placement
}

# Activity
# Pin activity comes from a sign-off workload run, matched by pin name. A
# tree cell that the reference run does not have gets its root's activity,
# the clock port's or its clock gate's output. Other pins that the reference
# lacks, such as new hold buffers, get the timer's propagated activity.
namespace eval ::so {}
source $::env(ACTIVITY)
set block [ord::get_db_block]

proc annotated {name} {
  return [info exists ::so::activity([string map {\\ {} / .} $name])]
}

proc activity_of {name} {
  return $::so::activity([string map {\\ {} / .} $name])
}

# Tree walk
# From each clock port through buffers, inverters and clock gates. A clock
# gate starts a tree of its own one level further down.
set report [open $::env(POWER_REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "Clock trees and power of $input, written by scripts/clock_power.tcl"
say ""

set tree_cells [dict create]
set front {}
foreach port {core_clk hclk} {
  lappend front [list [[$block findBTerm $port] getNet] $port 1 $port]
}
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net root level clock
    set registers 0
    set loads 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
          }
        }
        set child_root [expr {[string match ICG* $master] ? [$inst getName] : $root}]
        dict set tree_cells [$inst getName] [list $root $level $master $clock]
        if {$output ne ""} {
          lappend next [list $output $child_root [expr {$level + 1}] $clock]
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set box [$net getTermBBox]
      dict set net_of [[$driver getInst] getName] \
        [list $loads $registers [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]
    }
  }
  set front $next
}

# Activity of tree cells that the reference lacks
# With TREE_ACTIVITY=root every tree cell takes its root's activity, for a
# tree built anew since the reference run.
set from_root [expr {[info exists ::env(TREE_ACTIVITY)] && $::env(TREE_ACTIVITY) eq "root"}]
set added 0
dict for {name info} $tree_cells {
  lassign $info root level master clock
  set source [expr {$root eq $clock ? $clock : "$root/GCLK"}]
  if {![annotated $source]} {
    set source $clock
  }
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {!$from_root && [annotated [get_full_name $pin]]} continue
    sta::set_power_pin_activity $pin {*}[activity_of $source]
    incr added
  }
}

# Power by group
# The groups are the sign-off's: a cell that drives a clock is on the clock
# network, a register or latch is sequential, and the rest is combinational.
# Cells without a Liberty view (fill, decaps and taps) are counted apart and
# left out of the groups.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}
set groups [dict create]
set has_liberty [dict create]
set left_out [dict create fill 0 decap 0 tap 0 other 0]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set master_name [$master getName]
  if {![dict exists $has_liberty $master_name]} {
    dict set has_liberty $master_name [expr {[sta::find_liberty_cell $master_name] ne "NULL"}]
  }
  if {![dict get $has_liberty $master_name]} {
    switch -glob -- [$master getType]/$master_name {
      CORE_WELLTAP/* {dict incr left_out tap}
      CORE_SPACER/DECAP* {dict incr left_out decap}
      CORE_SPACER/* {dict incr left_out fill}
      default {dict incr left_out other}
    }
    continue
  }
  if {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $tree_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  dict set power_of $name [list $internal $switching $total]
  foreach {key value} [list internal $internal switching $switching leakage $leakage total $total count 1] {
    dict set groups $group $key [expr {[dict exists $groups $group $key] ? [dict get $groups $group $key] + $value : $value}]
  }
}

say "power groups at the typical corner in mW, with the activity of a sign-off workload run"
say "($added tree cell pins that the run does not have take their root's activity)"
set standard 0.0
foreach group {clock sequential combinational macro} {
  if {![dict exists $groups $group]} continue
  set g [dict get $groups $group]
  say [format "  %-14s cells %6d  internal %7.3f  switching %7.3f  leakage %7.3f  total %7.3f" $group \
    [dict get $g count] [expr {[dict get $g internal] * 1e3}] [expr {[dict get $g switching] * 1e3}] \
    [expr {[dict get $g leakage] * 1e3}] [expr {[dict get $g total] * 1e3}]]
  if {$group ne "macro"} {
    set standard [expr {$standard + [dict get $g total] * 1e3}]
  }
}
say [format "  standard cells total %.3f" $standard]
say [format "  physical-only cells left out: fill %d decap %d tap %d other %d" \
  {*}[dict values $left_out]]

# Trees by level
# Each level of each tree gives its cells by master, their power, the mean
# load pins and bounding-box length of the nets they drive, and the mean
# arrival at their inputs.
set levels [dict create]
dict for {name info} $tree_cells {
  lassign $info root level master clock
  set tree [expr {$root eq $clock ? $clock : "gated"}]
  set key [list $tree $level]
  dict lappend levels $key $name
}
say ""
say "tree level  cells  masters                               power_mW  loads  registers  net_um  arrival_ps"
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $levels]]] {
  lassign $key tree level
  set names [dict get $levels $key]
  set kinds [dict create]
  set power 0.0
  set loads 0
  set sinks 0
  set length 0.0
  set arrival 0.0
  foreach name $names {
    dict incr kinds [regsub {_ASAP7_75t_} [lindex [dict get $tree_cells $name] 2] {_}]
    set power [expr {$power + [lindex [dict get $power_of $name] 2] * 1e3}]
    if {[dict exists $net_of $name]} {
      lassign [dict get $net_of $name] l r w
      incr loads $l
      incr sinks $r
      set length [expr {$length + $w}]
    }
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock"]
    if {![llength $pin]} {
      set pin [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
    }
    set arrival [expr {$arrival + [get_property [lindex $pin 0] arrival_max_rise]}]
  }
  set count [llength $names]
  set kinds_text [join [lmap {k v} [lsort -stride 2 $kinds] {format "%s:%d" $k $v}] " "]
  say [format "%-7s %3d  %5d  %-36s  %8.3f  %5.1f  %9.1f  %6.1f  %10.1f" $tree $level $count $kinds_text \
    $power [expr {double($loads) / $count}] [expr {double($sinks) / $count}] [expr {$length / $count}] \
    [expr {$arrival / $count}]]
}

# Hold buffers by the pin they protect
# A chain of hold buffers is followed to its first load that is no hold
# buffer, a scan input, another data pin of a register, a macro pin or a
# port.
proc hold_buffer {inst} {
  return [regexp {(^|/)(hold|eco_hold)[0-9_]} [$inst getName]]
}
set classes [dict create]
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set class other
  set net [[$inst findITerm Y] getNet]
  for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
    set follow ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[hold_buffer [$load getInst]]} {
        set follow [[[$load getInst] findITerm Y] getNet]
        continue
      }
      set master [[$load getInst] getMaster]
      if {[$master isBlock]} {
        set class macro
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set class scan_in
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set class register_data
      } else {
        set class logic
      }
    }
    if {[llength [$net getBTerms]]} {
      set class port
    }
    if {$class ne "other" || $follow eq ""} break
    set net $follow
  }
  set area [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  set power [lindex [dict get $power_of [$inst getName]] 2]
  set kind [expr {[string match eco_* [$inst getName]] ? "eco" : "cts"}]
  foreach key [list "$kind $class" "all all"] {
    dict set classes $key count [expr {[dict exists $classes $key count] ? [dict get $classes $key count] + 1 : 1}]
    dict set classes $key area [expr {[dict exists $classes $key area] ? [dict get $classes $key area] + $area : $area}]
    dict set classes $key power [expr {[dict exists $classes $key power] ? [dict get $classes $key power] + $power : $power}]
  }
}
say ""
say "hold buffers   stage       protects        count  area_um2  power_mW"
foreach key [lsort [dict keys $classes]] {
  say [format "hold buffers   %-10s  %-14s  %5d  %8.1f  %8.3f" {*}$key [dict get $classes $key count] \
    [dict get $classes $key area] [expr {[dict get $classes $key power] * 1e3}]]
}
say ""

# Registers
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "direction == input && is_clock"] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
say [format "core_clk registers %d mean arrival_ps %.1f" $count [expr {$sum / $count}]]
close $report
