# ==============================================================================
# views_check.tcl : abstract and timing model of nsu read back
# ==============================================================================
set views $::env(NSU_VIEWS)
set corner $::env(NSU_CORNER)
set tolerance $::env(NSU_CHECK_TOLERANCE)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef -library $views/nsu.lef
set master [[ord::get_db] findMaster nsu]
if {$master eq "NULL"} {
  utl::error FLW 960 "views: no macro nsu in $views/nsu.lef"
}
foreach net_name {VDD VSS} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    utl::error FLW 961 "views: the abstract has no $net_name pin"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne {M8 M9}} {
    utl::error FLW 962 "views: $net_name is on [lsort -unique $layers], not on M8 and M9"
  }
}
set layers {}
foreach box [$master getObstructions] {
  lappend layers [[$box getTechLayer] getName]
}
if {[lsort -unique $layers] ne {M1 M2 M3 M4 M5 M6 M7}} {
  utl::error FLW 963 "views: obstructions on [lsort -unique $layers], not on M1 to M7"
}

# ------------------------------------------------------------------------------
# Port paths on the model
# ------------------------------------------------------------------------------
# The model is instantiated alone and each port is timed as on the database:
# ideal inputs, the flow's output load, the clocks propagated through the
# model's clock pins and the uncertainty of the mode's constraints.
read_liberty $views/nsu_$corner.lib
set ports [dict keys $::env(NSU_CHECK_PORTS)]
set wrapper [file join $::env(OBJECTS_DIR) nsu_model_check.v]
set file [open $wrapper w]
puts $file "module nsu_model_check ([join [concat clk fab_clk $ports] {, }]);"
puts $file "  input clk;\n  input fab_clk;"
foreach port $ports {
  puts $file "  [get_property [get_lib_pins nsu_$corner/nsu/$port] direction] $port;"
}
set connections {}
foreach port [concat clk fab_clk $ports] {
  lappend connections ".$port\($port\)"
}
puts $file "  nsu u_nsu ([join $connections {, }]);\nendmodule"
close $file
read_verilog $wrapper
link_design nsu_model_check

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

set source [open $::env(NSU_PORT_SLACKS)]
foreach line [split [string trim [read $source]] "\n"] {
  set block_slacks([lindex $line 0]) $line
}
close $source

# The model holds one clock-to-output arc per output, that of the longest
# path, and OpenSTA uses it for hold as well. Output hold is therefore
# reported but not compared, and the top must time it on the netlist.
set report [open $::env(NSU_CHECK_REPORT) w]
puts $report [format "%-16s %-8s %9s %9s %9s %9s %9s %10s" port clock \
  "setup db" "setup lib" difference "hold db" "hold lib" difference]
set worst 0.0
foreach {port clock} $::env(NSU_CHECK_PORTS) {
  if {![info exists block_slacks($port)]} {
    utl::error FLW 964 "views: no slack on the database for port $port"
  }
  lassign $block_slacks($port) name block_clock setup_block hold_block
  if {$block_clock ne $clock} {
    utl::error FLW 964 "views: port $port timed on $block_clock on the database, not on $clock"
  }
  if {"untimed" in [list $setup_block $hold_block]} {
    puts $report [format "%-16s %-8s untimed on the database" $port $clock]
    set worst Inf
    continue
  }

  set pin [get_ports $port]
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $pin
    set side -from
  } else {
    set_output_delay 0 -clock $clock $pin
    set side -to
  }

  # Each slack is read before the next query frees the path ends.
  set paths [find_timing_paths $side $pin -path_delay max]
  if {[llength $paths] == 0} {
    utl::error FLW 965 "views: the model times no setup path through port $port"
  }
  set setup_model [get_property [lindex $paths 0] slack]
  set paths [find_timing_paths $side $pin -path_delay min]
  if {[llength $paths] == 0} {
    utl::error FLW 965 "views: the model times no hold path through port $port"
  }
  set hold_model [get_property [lindex $paths 0] slack]

  set setup_difference [expr {$setup_model - $setup_block}]
  set hold_difference [expr {$hold_model - $hold_block}]
  set worst [expr {max($worst, abs($setup_difference))}]
  if {$direction eq "input"} {
    set worst [expr {max($worst, abs($hold_difference))}]
    set mark " "
  } else {
    set mark "*"
  }
  puts $report [format "%-16s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f%s" $port $clock \
    $setup_block $setup_model $setup_difference $hold_block $hold_model $hold_difference $mark]
}
puts $report "* output hold, not compared: the model gives the longest clock-to-output path"
puts $report [format "largest compared difference %.1f ps, tolerance %s ps" $worst $tolerance]
close $report
puts [exec cat $::env(NSU_CHECK_REPORT)]

if {$worst == Inf} {
  utl::error FLW 968 "views: port paths untimed on the database, so the $corner model is not checked on them"
}
if {$worst > $tolerance} {
  utl::error FLW 966 "views: the $corner model differs from the database by [format %.1f $worst] ps on a port path"
}
utl::info FLW 967 "views: abstract read back, $corner model within $tolerance ps on [llength $ports] ports"
