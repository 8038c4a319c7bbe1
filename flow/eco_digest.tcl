# Digest of every cell's name, master, place and orientation

proc layout_digest {block path} {
  set lines {}
  foreach inst [$block getInsts] {
    lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  set file [open $path w]
  puts $file [join [lsort $lines] \n]
  close $file
  return "sha256 [lindex [exec sha256sum $path] 0] cells [llength $lines]"
}

# Digest of every net's routed wires and vias, special nets included
# A signal wire is taken as the database encodes it, one opcode and datum
# per entry, since the Tcl decoder can't read a patch rectangle. Nets are
# taken by name, so two databases with the same routes give the same text.
proc wire_digest {block path} {
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] $net
  }
  set entries 0
  set special 0
  set file [open $path w]
  foreach name [lsort [dict keys $nets]] {
    set net [dict get $nets $name]
    puts $file "net $name"

    # Signal wire
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set codes {}
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend codes [$wire getOpcode $i]:[$wire getData $i]
      }
      puts $file "wire $codes"
      incr entries [llength $codes]
    }

    # Special wires
    foreach swire [$net getSWires] {
      puts $file "swire [$swire getWireType]"
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          puts $file "via [$via getName] [$box getViaXY] [$box getWireShapeType]"
        } else {
          puts $file "box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        }
        incr special
      }
    }
  }
  close $file
  return "sha256 [lindex [exec sha256sum $path] 0] nets [dict size $nets] wire_entries $entries special_shapes $special"
}
