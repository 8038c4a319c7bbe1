# Run 31's late port register with and without four of its tree's port buffers

set mode func
set corners {slow}
set input 4_5_cts.odb
source flow/open.tcl
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_rc -clock -layer M3
estimate_parasitics -placement

proc core_clk_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc show {tag} {
  set mean [core_clk_mean]
  set arrival [get_property [get_pins {u_pix_in/pin_data[21]$_DFF_P_/CLK}] arrival_max_rise]
  puts [format "trace %s mean %.1f pin_data\[21\] %.1f offset %+.1f" $tag $mean $arrival [expr {$arrival - $mean}]]
}
show with_buffers

# Loads back on their leaves
# The names are run 31's. Each buffer's loads go back to the leaf that the
# port balance took them from, and the buffer and its net are removed.
set block [ord::get_db_block]
foreach {name leaf} {
  clkbuf_port_14057 clknet_leaf_11_core_clk_regs
  clkbuf_port_24058 clknet_leaf_40_core_clk_regs
  clkbuf_port_34059 clknet_leaf_44_core_clk_regs
  clkbuf_port_44060 clknet_leaf_41_core_clk_regs
} {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    error "trace: no $name in this database"
  }
  set output [[$buffer findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]]
  foreach load $loads {
    $load disconnect
    $load connect [$block findNet $leaf]
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
show without_four
