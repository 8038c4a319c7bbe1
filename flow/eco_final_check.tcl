# Release 1.3's final database against its committed digest

set input 6_final.odb
source flow/open.tcl
source flow/eco_digest.tcl

# Cells, wires and vias
set block [ord::get_db_block]
set digest [list \
  [layout_digest $block $build/final_cells.txt] \
  [wire_digest $block $build/final_wires.txt]]

if {[info exists ::env(ECO_WRITE_DIGEST)]} {
  set file [open $::env(ECO_WRITE_DIGEST) w]
  puts $file "# Release 1.3 layout: every cell, and every net's wires and vias with the special nets; written by make eco-final-digest"
  puts $file [join $digest \n]
  close $file
  puts "eco_final digest written: [join $digest {; }]"
  exit
}

# Comparison
# The first line is the cells' digest and the second the wires', as
# eco-final-digest writes them.
set file [open $::env(ECO_DIGEST) r]
set expected {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend expected $line
  }
}
close $file

foreach kind {cells wires} built $digest release $expected {
  puts "eco_final $kind built:       $built"
  puts "eco_final $kind release 1.3: $release"
}
if {$digest ne $expected} {
  error "eco_final: the final database's digest differs from release 1.3's"
}
puts "eco_final digest matches release 1.3"
