# One fault on a database with spares, then the spare checks

source flow/settings.tcl
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set fault $::env(FAULT)

set missed {}
proc check {name ok detail} {
  global missed
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    lappend missed $name
  }
}

# The spare stage marks spares and their tie nets dont_touch, which stops
# every edit, so a cell and its nets are released before a fault is made.
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "faults: no $name in the database"
  }
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      [$term getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# Faults, each with the check that must report it
# The group moved into a halo is the one nearest the first macro's lower
# left corner, shifted so that its box ends half a halo short of the macro's
# west side. A fixed cell can't be moved, so each cell is released for it.
switch $fault {
  none {
    set caught_by {}
  }
  open_input {
    [[spare spare_000_nand2_0] findITerm A] disconnect
    set caught_by spare_ties
  }
  driven_output {
    set net [odb::dbNet_create $block spare_fault]
    [[spare spare_000_inv_0] findITerm Y] connect $net
    [[spare spare_000_nand2_1] findITerm B] connect $net
    set caught_by spare_open_outputs
  }
  placed {
    [spare spare_000_aoi21_0] setPlacementStatus PLACED
    set caught_by spare_fixed
  }
  deleted {
    odb::dbInst_destroy [spare spare_000_buf_1]
    set caught_by spare_mix
  }
  halo {
    set dbu [$block getDbUnitsPerMicron]
    set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
    set target [$macro getBBox]
    set members [dict create]
    set best ""
    set distance Inf
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([0-9]{3})_} [$inst getName] -> group]} {
        dict lappend members $group $inst
        lassign [$inst getLocation] x y
        set d [expr {hypot($x - [$target xMin], $y - [$target yMin])}]
        if {$d < $distance} {
          set distance $d
          set best $group
        }
      }
    }
    if {$best eq ""} {
      error "faults: no spare groups in the database"
    }
    set x1 0
    set y0 Inf
    foreach inst [dict get $members $best] {
      set x1 [expr {max($x1, [[$inst getBBox] xMax])}]
      set y0 [expr {min($y0, [[$inst getBBox] yMin])}]
    }
    set dx [expr {[$target xMin] - round($macro_halo_x * $dbu / 2) - $x1}]
    set dy [expr {[$target yMin] + $dbu - $y0}]
    foreach inst [dict get $members $best] {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus FIRM
    }
    puts "faults: group $best moved by [expr {double($dx) / $dbu}], [expr {double($dy) / $dbu}] um to [$macro getName]"
    set caught_by spare_keepouts
  }
  default {
    error "faults: unknown fault $fault"
  }
}

source scripts/check_spares.tcl

if {$caught_by eq ""} {
  set passed [expr {[llength $missed] == 0}]
} else {
  set passed [expr {[lsearch -exact $missed $caught_by] >= 0}]
}
puts "fault $fault: [expr {$passed ? "as expected" : "NOT AS EXPECTED"}], misses: $missed"
exit [expr {!$passed}]
