# Router markers and open nets after a detailed route

proc marker_count {report} {
  set markers 0
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  return $markers
}

# Special nets are left to the grid, and a net with fewer than two pins
# needs no wire.
proc nets_without_wires {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
