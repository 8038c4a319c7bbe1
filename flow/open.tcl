# Kit views and the design of the previous stage

set platform /opt/orfs/flow/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(NUM_CORES)

# The kit's SIMPLE libraries carry a timing group on an output pin.
suppress_message STA 1212

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Timing views
# Placement stages time the slow corner alone. The fakerams have one typical
# view, which serves every corner with the SDC's derate.
if {![info exists corners]} {
  set corners {slow}
}
set corner_tag {slow SS typ TT fast FF}
define_corners {*}$corners

# Clock gates in test mode
# The kit's clock gates make their clock arc conditional on ENA or SE, and
# OpenSTA then passes no clock edge when either is held at 1, which leaves
# every gated register unclocked in shift mode. The flow reads a copy of the
# sequential views without that condition, kept in the build folder, and is
# timed the way sign-off times the gates.
proc sequential_view {name} {
  set copy $::build/lib/$name
  if {![file exists $copy]} {
    file mkdir $::build/lib
    set file [open $::platform/lib/NLDM/$name]
    set text [read $file]
    close $file
    set pattern {(timing_type : combinational_(?:rise|fall);\n) *when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {[regsub -all $pattern $text {\1} text] == 0} {
      error "open: no clock gate condition in $name"
    }
    set file [open $copy.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      set name asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
      if {[string match SEQ* $group]} {
        read_liberty -corner $corner [sequential_view $name]
      } else {
        read_liberty -corner $corner $platform/lib/NLDM/$name
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

# Design
# The floorplan starts from the netlist, every later stage from the database
# that the stage before it wrote.
if {$input eq "netlist"} {
  read_verilog $build/1_synth.v
  link_design rmsc
} else {
  read_db $build/$input
}

# Cells the flow never adds
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* SDFL* ICGx*DC*}

# Parasitic estimates
source $platform/setRC.tcl

# Constraints
# Any warning while the SDC is read, such as a name that matches nothing,
# stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log line]} {
    error "constraints: $line"
  }
}

# Timing set-up check
# An unconstrained endpoint, an unclocked register, a loop or a clock that
# reaches a register twice stops the stage. The spare flops' clock pins are
# tied low on purpose, so they alone are taken out of the unclocked list.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  utl::teeStringBegin
  check_setup -verbose -no_clock
  set unclocked {}
  set spares 0
  foreach line [split [utl::teeStringEnd] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unclocked register/latch pins." $line]} continue
    if {[regexp {^spare_[0-9]+_sdfh_[0-9]+/CLK$} $line]} {
      incr spares
    } else {
      lappend unclocked $line
    }
  }
  puts "check_setup spare flop clock pins left unclocked: $spares"
  if {$log ne "" || [llength $unclocked]} {
    error "check_setup found problems: $log [join $unclocked]"
  }
}
