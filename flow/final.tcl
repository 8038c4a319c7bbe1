# Final database, DEF, netlist and parasitics

set input 5_3_eco.odb
source flow/open.tcl
source flow/settings.tcl

# Every cell that the tree, the repairs and the fill added is on the supplies.
global_connect

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# Netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Parasitics
# ASAP7 has one extraction rule set, so the slow, typical and fast SPEF are
# the same extraction under three names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_slow.spef
foreach corner {typ fast} {
  file copy -force $build/6_final_slow.spef $build/6_final_$corner.spef
}
file delete -force rmsc.totCap
