# Used spares and wires of the ECO nets, for the ECO picture

# ECO record
# The record names the used spares, the pins that left their nets and the
# clock leaves that the used flops joined. Its names are read as plain
# words, since they carry backslashes that a Tcl list would drop.
set used {}
set eco_nets [dict create]
set record [open $::env(ECO_NETS) r]
while {[gets $record line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    used {
      lappend used [lindex $fields 1]
    }
    clock {
      dict set eco_nets [lindex $fields 2] clock
    }
    broken {
      dict set eco_nets [lindex $fields 2] broken
      dict set eco_nets [lindex $fields 3] broken
    }
  }
}
close $record
if {![llength $used]} {
  error "no used spares in $::env(ECO_NETS)"
}

# Used spares and the signal nets on their pins
set picture [open $::env(BUILD)/eco_nets.txt w]
set used_groups [dict create]
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  regexp {^spare_[0-9]+} $name group
  dict incr used_groups $group
  puts $picture "used $group $name [microns [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $eco_nets [$net getName]]} {
      dict set eco_nets [$net getName] spare
    }
  }
}

# Spare groups
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+} [$inst getName] group]} continue
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set groups $group $bounds
}
dict for {group bounds} $groups {
  puts $picture [format "group %s %.3f %.3f %.3f %.3f" $group {*}[lmap coord $bounds {expr {$coord / $dbu}}]]
}

# Routed wires of the ECO nets
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segments 0
set vias 0
dict for {name role} $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  puts $picture "net $name $role"
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "picture eco net $name has no wires"
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        puts $picture "via $name [microns $shape]"
        incr vias
      } else {
        puts $picture "wire [[$shape getTechLayer] getName] $name [microns $shape]"
        incr segments
      }
    }
  }
}
close $picture

puts "picture eco used [llength $used] in [dict size $used_groups] of [dict size $groups] groups"
puts "picture eco nets [dict size $eco_nets] segments $segments vias $vias"
