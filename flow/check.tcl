# ==============================================================================
# check.tcl : constraint, macro and supply checks of a placed nsu
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

set sdc $::env(NSU_CHECK_SDC)
set problems {}

proc nsu::problem {text} {
  upvar 1 problems problems
  lappend problems $text
  puts "nsu check: $text"
}

# ------------------------------------------------------------------------------
# Object queries that match nothing
# ------------------------------------------------------------------------------
# Each query of the SDC is wrapped, so that an empty match is counted and not
# only warned about.
set nsu::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::nsu::sta_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::nsu::sta_COMMAND {*}$args]]
    if {[llength $found] == 0} {
      lappend nsu::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(NSU_ODB)
if {[catch {read_sdc $sdc} message]} {
  nsu::problem "[file tail $sdc] stops: $message"
}
foreach query $nsu::unmatched {
  nsu::problem "[file tail $sdc] matches nothing: $query"
}

# ------------------------------------------------------------------------------
# Clocks, loops, unconstrained endpoints and unclocked registers
# ------------------------------------------------------------------------------
# Read each report, leaving out the released gate enables of below, which have
# no arrival of their own.
proc nsu::setup_warnings {sdc report released} {
  upvar 1 problems problems
  set warning ""
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
      continue
    }
    set item [string trim $line]
    if {$warning eq "" || $item eq "" || $item in $released} {
      continue
    }
    nsu::problem "[file tail $sdc]: $item ($warning)"
  }
}

# With the test pins free, the fabric registers see both clocks on purpose, so
# the flow's own constraints skip that check.
set name [file rootname [file tail $sdc]]
set checks {-generated_clocks -loops}
if {!$::env(NSU_CHECK_LAYOUT)} {
  lappend checks -multiple_clock
}
set report $::env(NSU_CHECK_DIR)/$name.clocks.rpt
tee -quiet -file $report [list check_setup -verbose {*}$checks]
nsu::setup_warnings $sdc $report {}

set released [nsu::release_gate_enables]
set report $::env(NSU_CHECK_DIR)/$name.endpoints.rpt
tee -quiet -file $report { check_setup -verbose -unconstrained_endpoints -no_clock }
nsu::setup_warnings $sdc $report $released

# ------------------------------------------------------------------------------
# Macros and supplies
# ------------------------------------------------------------------------------
# Checked once, with the flow's own constraints
if {$::env(NSU_CHECK_LAYOUT)} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  lassign [nsu::core] x0 y0 x1 y1 xn yn
  set macros [nsu::macros *]
  if {[llength $macros] != 11} {
    nsu::problem "[llength $macros] macros instead of 11"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set left [nsu::um [$box xMin]]
    set bottom [nsu::um [$box yMin]]
    set right [nsu::um [$box xMax]]
    set top [nsu::um [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      nsu::problem "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      nsu::problem "$name is turned to [$inst getOrient], which stands its M4 supply bars upright"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      nsu::problem "$name is off the manufacturing grid"
    }
    if {$left < $x0 - 1e-6 || $bottom < $y0 - 1e-6 || $right > $x1 + 1e-6 || $top > $y1 + 1e-6} {
      nsu::problem "$name lies outside the core"
    }
    if {$right > $xn + 1e-6 && $top > $yn + 1e-6} {
      nsu::problem "$name reaches into the notch"
    }
    foreach other $macros {
      set box2 [$other getBBox]
      set dx [expr {min([$box xMax], [$box2 xMax]) - max([$box xMin], [$box2 xMin])}]
      set dy [expr {min([$box yMax], [$box2 yMax]) - max([$box yMin], [$box2 yMin])}]
      if {$other ne $inst && $dx > 0 && $dy > 0} {
        nsu::problem "$name overlaps [$other getName]"
      }
    }
  }

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          nsu::problem "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected > 10} {
    nsu::problem "$unconnected supply pins are not on a supply net in all"
  }
  nsu::upper_layer_rc
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || [llength [$supply getSWires]] == 0} {
      nsu::problem "supply net $net has no grid"
    } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
      nsu::problem "supply net $net fails check_power_grid: $message"
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set count [llength $problems]
puts "nsu check [file tail $sdc]: $count problems"
if {$count > 0} {
  exit 1
}
