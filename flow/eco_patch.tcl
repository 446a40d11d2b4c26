# ==============================================================================
# eco_patch.tcl : functional patch applied to the release database
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl
source $::env(NSU_FLOW_DIR)/scan.tcl
source $::env(NSU_FLOW_DIR)/scan_order.tcl
package require json

read_db $::env(NSU_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $::env(NSU_PATCH_JSON)]
set patch [json::json2dict [read $file]]
close $file

# ------------------------------------------------------------------------------
# Name lookups
# ------------------------------------------------------------------------------
# The patch gives names as the Verilog netlists print them. The database
# escapes brackets that belong to a name but not those of a bus bit, so both
# spellings are tried.
proc nsu::spellings {name} {
  set escaped [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  set bus $escaped
  regsub {\\\[(\d+)\\\]$} $escaped {[\1]} bus
  return [lsort -unique [list $name $escaped $bus]]
}

proc nsu::find_eco_inst {name} {
  foreach spelling [nsu::spellings $name] {
    set inst [[ord::get_db_block] findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 1001 "ECO: instance $name not found"
}

proc nsu::find_eco_net {name} {
  foreach spelling [nsu::spellings $name] {
    set net [[ord::get_db_block] findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 1002 "ECO: net $name not found"
}

proc nsu::gates_first {a b} {
  set a_gate [string match ICG* [dict get $a master]]
  set b_gate [string match ICG* [dict get $b master]]
  if {$a_gate != $b_gate} {
    return [expr {$b_gate - $a_gate}]
  }
  return [string compare [dict get $a name] [dict get $b name]]
}

# Nets of the patch: a start net, or a new one made on first use
proc nsu::patch_net {reference} {
  if {[dict exists $reference start]} {
    return [nsu::find_eco_net [dict get $reference start]]
  }
  if {[dict exists $reference new]} {
    set name [dict get $reference new]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
      lappend ::nsu::patch_nets $net
    }
    return $net
  }
  utl::error FLW 1003 "ECO: constant inputs are not patched ($reference)"
}

# Every net that gains or loses a pin is routed again.
proc nsu::connect_pin {inst pin reference} {
  set iterm [nsu::iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::nsu::touched [[$iterm getNet] getName] 1
    dict set ::nsu::lost_load [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  set net [nsu::patch_net $reference]
  $iterm connect $net
  dict set ::nsu::touched [$net getName] 1
}

proc nsu::eco_port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        utl::error FLW 1008 "ECO: port [$bterm getName] is driven by [$inst getName], not by a port buffer"
      }
      return $inst
    }
  }
  utl::error FLW 1009 "ECO: port [$bterm getName] has no driver"
}

set ::nsu::patch_nets {}
set ::nsu::touched [dict create]
set ::nsu::lost_load [dict create]
set before_insts [llength [$block getInsts]]
set before_nets [llength [$block getNets]]

# ------------------------------------------------------------------------------
# Removed registers
# ------------------------------------------------------------------------------
if {[llength [dict get $patch removed_registers]] > 0} {
  utl::error FLW 1004 "ECO: registers removed by the new RTL are not handled: [dict get $patch removed_registers]"
}

# ------------------------------------------------------------------------------
# New gates and registers
# ------------------------------------------------------------------------------
set new_cells {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 1005 "ECO: master [dict get $cell master] not found"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    if {$reference ne "null"} {
      nsu::connect_pin $inst $pin $reference
    }
  }
  lappend new_cells $inst
}

# Registers become the scan flop of the same drive and threshold voltage.
# New clock gates come first, so that their registers find their clock net.
set new_registers {}
set new_gates {}
foreach register [lsort -command nsu::gates_first [dict get $patch registers]] {
  set name [string map {"\[" "\\\[" "\]" "\\\]"} [dict get $register name]]
  set master_name [dict get $register master]
  if {[string match ICG* $master_name]} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend new_gates $inst
  } elseif {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"] $name]
    lappend new_registers $inst
  } else {
    utl::error FLW 1006 "ECO: register [dict get $register name] has no scan twin ($master_name)"
  }
  dict for {pin reference} [dict get $register pins] {
    nsu::connect_pin $inst $pin $reference
  }
  set clock_of($inst) [dict get $register clock]
}

# ------------------------------------------------------------------------------
# Sinks and ports whose logic changed
# ------------------------------------------------------------------------------
set rewired 0
foreach item [dict get $patch rewire] {
  set inst [nsu::find_eco_inst [dict get $item inst]]
  set pin [dict get $item pin]
  if {$pin eq "CLK"} {
    utl::error FLW 1007 "ECO: clock pin of [dict get $item inst] changes, which the patch does not handle"
  }
  nsu::connect_pin $inst $pin [dict get $item net]
  incr rewired
}

# An output port keeps its port buffer, whose input takes the new logic.
foreach item [dict get $patch ports] {
  set bterm [$block findBTerm [dict get $item port]]
  set driver [nsu::eco_port_driver $bterm]
  nsu::connect_pin $driver A [dict get $item net]
  incr rewired
}
# Rectified start nets: their loads move to the new logic, so the start
# logic behind them computes the new functions.
set moves 0
foreach item [dict get $patch moves] {
  set net [nsu::find_eco_net [dict get $item net]]
  set target [nsu::patch_net [dict get $item to]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $target
      incr moves
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 1020 "ECO: rectified net [$net getName] drives a port"
  }
  dict set ::nsu::touched [$net getName] 1
  dict set ::nsu::lost_load [$net getName] 1
  dict set ::nsu::touched [$target getName] 1
}

# Registers whose clock gating changed
set reclocked {}
foreach item [dict get $patch reclock] {
  set inst [nsu::find_eco_inst [dict get $item inst]]
  set clock_of($inst) [dict get $item clock]
  lappend reclocked $inst
}
utl::info FLW 1010 [format "ECO: %d gates, %d registers and %d clock gates added, %d sink pins rewired, %d loads of %d rectified nets moved, %d registers reclocked" \
  [llength $new_cells] [llength $new_registers] [llength $new_gates] $rewired $moves \
  [llength [dict get $patch moves]] [llength $reclocked]]

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------
# Gates of the old logic that now drive nothing are removed, repeatedly, with
# the hold and repair buffers behind them. Registers, macros, clock gates and
# physical cells stay.
proc nsu::is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly] || [nsu::eco_register_master $master] ||
      [string match ICG* [$master getName]] || [string match {TAP*} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc nsu::eco_register_master {master} {
  return [regexp {^(DFF|SDFH|DLL)} [$master getName]]
}

# Only nets that lost a load are followed, because the start database holds
# cells without loads of its own (the tree's dummy loads, spare tie cells).
set removed {}
set queue [dict keys $::nsu::lost_load]
while {[llength $queue] > 0} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![nsu::is_dead $driver]} {
    continue
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  set nets {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
      lappend nets $pin_net
      dict set ::nsu::touched [$pin_net getName] 1
      if {[$iterm isInputSignal]} {
        lappend queue [$pin_net getName]
      }
    }
  }
  odb::dbInst_destroy $driver
  foreach pin_net $nets {
    if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
      dict unset ::nsu::touched [$pin_net getName]
      odb::dbNet_destroy $pin_net
    }
  }
}
utl::info FLW 1011 "ECO: [llength $removed] gates without loads removed"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of what it connects to: the driver of each
# start net it reads, the start pins of each new net it drives, and the other
# new cells, iterated. Fill cells are removed so that the legalizer finds free
# sites, and every start cell is locked, so that only new cells move. The
# finish stage fills the rows again.
set movable [concat $new_cells $new_registers $new_gates]
set is_new [dict create]
foreach inst $movable {
  dict set is_new [$inst getName] 1
}

proc nsu::anchor_points {net is_new} {
  set points {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![dict exists $is_new [$driver getName]]} {
    return [list [nsu::inst_xy $driver]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $is_new [$inst getName]] && [$inst isPlaced]} {
      lappend points [nsu::inst_xy $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [nsu::um [$box xMin]] [nsu::um [$box yMin]]]
  }
  return $points
}

lassign [nsu::core] core_x0 core_y0 core_x1 core_y1
foreach inst $movable {
  set anchors($inst) {}
  set partners($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lappend anchors($inst) {*}[nsu::anchor_points $net $is_new]
    foreach other [$net getITerms] {
      set partner [$other getInst]
      if {$partner ne $inst && [dict exists $is_new [$partner getName]]} {
        lappend partners($inst) $partner
      }
    }
  }
  set x($inst) [expr {($core_x0 + $core_x1) / 2}]
  set y($inst) [expr {($core_y0 + $core_y1) / 2}]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point $anchors($inst) {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    foreach partner $partners($inst) {
      set sum_x [expr {$sum_x + $x($partner)}]
      set sum_y [expr {$sum_y + $y($partner)}]
      incr count
    }
    if {$count > 0} {
      set x($inst) [expr {$sum_x / $count}]
      set y($inst) [expr {$sum_y / $count}]
    }
  }
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $movable {
  $inst setOrient R0
  $inst setLocation [nsu::dbu $x($inst)] [nsu::dbu $y($inst)]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0.0
foreach inst $movable {
  lassign [nsu::inst_xy $inst] placed_x placed_y
  set displacement [expr {max($displacement, hypot($placed_x - $x($inst), $placed_y - $y($inst)))}]
}
utl::info FLW 1012 [format "ECO: %d new cells placed, largest legalization move %.1f um" \
  [llength $movable] $displacement]

# ------------------------------------------------------------------------------
# Clock of the new registers
# ------------------------------------------------------------------------------
# Each new register hangs on the leaf of its gated clock's tree whose driver
# stands nearest to it.
proc nsu::clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[regexp {^(SDFH|DFF)} $master] && [$iterm getMTerm] ne "" &&
                [[$iterm getMTerm] getName] eq "CLK"} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nsu::eco_net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc nsu::net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [nsu::inst_xy [$iterm getInst]]
    }
  }
  return {}
}

proc nsu::nearest_leaf {roots inst} {
  lassign [nsu::inst_xy $inst] x y
  set best ""
  set best_distance 1e9
  foreach root $roots {
    foreach leaf [nsu::clock_leaves [nsu::find_eco_net $root]] {
      set point [nsu::net_driver_xy $leaf]
      if {$point eq ""} {
        continue
      }
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1013 "ECO: no clock leaf below $roots for [$inst getName]"
  }
  return [list $best $best_distance]
}

# Gates first, since their registers hang on them. A new gate's scan enable
# joins that of the nearest start clock gate.
set start_gates {}
foreach inst [$block getInsts] {
  if {[nsu::is_clock_gate $inst] && ![dict exists $is_new [$inst getName]] &&
      ![string match "u_test_clocks.*" [$inst getName]]} {
    lappend start_gates $inst
  }
}
set clocked {}
foreach inst [concat $new_gates $new_registers $reclocked] {
  set clock $clock_of($inst)
  set clk [nsu::iterm $inst CLK]
  if {[$clk getNet] ne "NULL"} {
    dict set ::nsu::touched [[$clk getNet] getName] 1
    $clk disconnect
  }
  if {[dict exists $clock gate]} {
    set net [[nsu::iterm [nsu::find_eco_inst [dict get $clock gate]] GCLK] getNet]
    set distance 0.0
  } else {
    lassign [nsu::nearest_leaf [dict get $clock root] $inst] net distance
  }
  $clk connect $net
  dict set ::nsu::touched [$net getName] 1
  lappend clocked [list $inst $net $distance]
  utl::info FLW 1014 [format "ECO: %s clocked from %s, driver %.1f um away" \
    [$inst getName] [$net getName] $distance]
  if {[nsu::is_clock_gate $inst]} {
    lassign [nsu::inst_xy $inst] gate_x gate_y
    set nearest ""
    set best 1e9
    foreach gate $start_gates {
      lassign [nsu::inst_xy $gate] other_x other_y
      if {hypot($other_x - $gate_x, $other_y - $gate_y) < $best} {
        set best [expr {hypot($other_x - $gate_x, $other_y - $gate_y)}]
        set nearest $gate
      }
    }
    set scan_enable [[nsu::iterm $nearest SE] getNet]
    [nsu::iterm $inst SE] connect $scan_enable
    dict set ::nsu::touched [$scan_enable getName] 1
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# A new register joins the chain of the nearest scan flop on its own clock
# leaf, right after it, so that its shift hop stays on one leaf buffer and in
# that flop's group.
set file [open $::env(NSU_START_CHAINS)]
set scan [json::json2dict [read $file]]
close $file

proc nsu::plain_name {name} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

foreach item $clocked {
  lassign $item inst leaf
  if {[lsearch -exact $new_registers $inst] < 0} {
    continue
  }
  # A register on a new gate takes its neighbour from the gate's own leaf.
  set driver [nsu::eco_net_driver_inst $leaf]
  if {$driver ne "" && [dict exists $is_new [$driver getName]] && [nsu::is_clock_gate $driver]} {
    set leaf [[nsu::iterm $driver CLK] getNet]
  }
  lassign [nsu::inst_xy $inst] flop_x flop_y
  set neighbour ""
  set best_distance 1e9
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [dict exists $is_new [$other getName]] || ![nsu::is_scan_flop $other]} {
      continue
    }
    lassign [nsu::inst_xy $other] other_x other_y
    set distance [expr {hypot($other_x - $flop_x, $other_y - $flop_y)}]
    if {$distance < $best_distance} {
      set neighbour $other
      set best_distance $distance
    }
  }
  if {$neighbour eq ""} {
    utl::error FLW 1015 "ECO: no scan flop on [$leaf getName] for [$inst getName]"
  }
  set neighbour_name [nsu::plain_name [$neighbour getName]]

  set chains {}
  set placed_in ""
  foreach chain [dict get $scan chains] {
    set cells [dict get $chain cells]
    set index -1
    for {set i 0} {$i < [llength $cells]} {incr i} {
      if {[dict get [lindex $cells $i] inst] eq $neighbour_name} {
        set index $i
      }
    }
    if {$index >= 0} {
      set next [lindex $cells [expr {$index + 1}]]
      if {$next eq ""} {
        set tail [nsu::iterm [$block findInst "scan_out_buffer_[dict get $chain chain]"] A]
      } elseif {[dict get $next kind] eq "lockup"} {
        set tail [nsu::iterm [nsu::find_eco_inst [dict get $next inst]] D]
      } else {
        set tail [nsu::iterm [nsu::find_eco_inst [dict get $next inst]] SI]
      }
      set shift_net [nsu::output_net $neighbour]
      [nsu::iterm $inst SI] connect $shift_net
      [nsu::iterm $inst SE] connect [[nsu::iterm $neighbour SE] getNet]
      $tail disconnect
      $tail connect [nsu::output_net $inst]
      dict set ::nsu::touched [$shift_net getName] 1
      dict set ::nsu::touched [[nsu::output_net $inst] getName] 1
      dict set ::nsu::touched [[[nsu::iterm $neighbour SE] getNet] getName] 1
      set cell [dict create inst [nsu::plain_name [$inst getName]] kind flop \
        domain [dict get [lindex $cells $index] domain]]
      set cells [linsert $cells [expr {$index + 1}] $cell]
      dict set chain cells $cells
      set placed_in [dict get $chain chain]
      set group_of_chain [dict get $chain group]
    }
    lappend chains $chain
  }
  if {$placed_in eq ""} {
    utl::error FLW 1016 "ECO: scan flop $neighbour_name is in no chain"
  }
  dict set scan chains $chains
  set groups {}
  foreach group [dict get $scan groups] {
    if {[dict get $group group] == $group_of_chain} {
      dict set group flops [expr {[dict get $group flops] + 1}]
    }
    lappend groups $group
  }
  dict set scan groups $groups
  utl::info FLW 1017 "ECO: [$inst getName] joins chain $placed_in after $neighbour_name"
}

set total 0
foreach group [dict get $scan groups] {
  incr total [dict get $group flops]
}
set groups_json {}
foreach group [dict get $scan groups] {
  set share [expr {double([dict get $group flops]) / $total}]
  lappend groups_json [format {{"group": %d, "gate": %s, "flops": %d, "share": %.4f}} \
    [dict get $group group] [nsu::json_string [dict get $group gate]] [dict get $group flops] $share]
  utl::info FLW 1018 [format "ECO: scan group %d holds %d of %d scan flops (%.2f%%)" \
    [dict get $group group] [dict get $group flops] $total [expr {100.0 * $share}]]
}
set chains_json [lmap chain [dict get $scan chains] {nsu::chain_json $chain}]
set nonscan_json {}
foreach item [dict get $scan nonscan] {
  lappend nonscan_json [format {{"inst": %s, "reason": %s}} \
    [nsu::json_string [dict get $item inst]] [nsu::json_string [dict get $item reason]]]
}
set file [open $::env(NSU_ECO_CHAINS) w]
puts $file "{\"design\": \"nsu\", \"scan_enable\": \"scan_en\", \"test_mode\": \"test_mode\","
puts $file " \"groups\": \[\n  [join $groups_json ",\n  "]\],"
puts $file " \"chains\": \[\n  [join $chains_json ",\n  "]\],"
puts $file " \"nonscan\": \[\n  [join $nonscan_json ",\n  "]\]}"
close $file

# ------------------------------------------------------------------------------
# Supplies, lists and database
# ------------------------------------------------------------------------------
global_connect

set file [open $::env(NSU_PATCH_DIR)/added.txt w]
foreach inst $movable {
  puts $file "[[$inst getMaster] getName] [nsu::plain_name [$inst getName]]"
}
close $file
set file [open $::env(NSU_PATCH_DIR)/removed.txt w]
foreach item $removed {
  lassign $item name master
  puts $file "$master [nsu::plain_name $name]"
}
close $file
set file [open $::env(NSU_PATCH_DIR)/nets.txt w]
set routed 0
foreach name [lsort [dict keys $::nsu::touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
    incr routed
  }
}
close $file
utl::info FLW 1019 [format "ECO: %d cells added, %d removed, %d nets to route, instances %d to %d" \
  [llength $movable] [llength $removed] $routed $before_insts [llength [$block getInsts]]]
write_db $::env(NSU_PATCH_ODB)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NSU_PATCH_DIR)/patched.v
