# ECO change list, shared by the timing sessions and the routing session

# A change is "swap CELL MASTER" or "buffer PIN COUNT", one a line. Hold
# buffers go beside the endpoint's cell.
set hold_buffer BUFx2_ASAP7_75t_R

proc read_eco_changes {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path r]
  set changes [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not $changes {}]
}

proc write_eco_changes {path changes} {
  set file [open $path w]
  foreach change $changes {
    puts $file $change
  }
  close $file
}

proc apply_eco_changes {changes prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps 0
  set buffers 0
  foreach change $changes {
    lassign $change kind name value
    if {$kind eq "swap"} {
      set inst [$block findInst $name]
      set master [$db findMaster $value]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot swap $name to $value"
      }
      $inst swapMaster $master
      incr swaps
    } elseif {$kind eq "buffer"} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no pin $name"
      }
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      for {set i 0} {$i < $value} {incr i} {
        insert_buffer -buffer_cell $::hold_buffer -load_pins $pin -location $location \
          -buffer_name ${prefix}_$buffers -net_name ${prefix}_net_$buffers
        incr buffers
      }
    } else {
      error "eco: unknown change $change"
    }
  }
  return [list $swaps $buffers]
}
