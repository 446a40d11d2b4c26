# ==============================================================================
# scan.tcl : scan flop swap, group balance and chain stitching
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

namespace eval nsu {
  variable scan_groups     4
  variable chains_per_group 4
  variable group_target    0.255
  variable band_height     10.0
  variable lockup_master   DLLx1_ASAP7_75t_L
  variable port_buffer     BUFx2_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Object queries
# ------------------------------------------------------------------------------
# The phase counter must count while the chains shift, and the reset
# synchronizer stages need the asynchronous reset that no scan flop has.
proc nsu::nonscan_reason {name} {
  if {[string match "scan_phase*" $name] || [string match "u_test_clocks.phase*" $name]} {
    return "phase counter of the group clock gates, counts while the chains shift"
  }
  if {[string match "u_rst_sync_*" $name]} {
    return "reset synchronizer stage, needs an asynchronous reset"
  }
  return ""
}

proc nsu::iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 901 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc nsu::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc nsu::is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc nsu::is_clock_gate {inst} {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# ASAP7 has no scan twin of DFFHQx4, which synthesis may not use, so every
# register is a DFFHQNx1 to x3. Each becomes the SDFH of the same drive and
# threshold, which keeps QN, and its scan enable joins scan_en. The clock
# gates' test enables join scan_en too, so that gated registers shift, except
# on the four group gates, whose enables are the stagger.
proc nsu::scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [nsu::port_net scan_en]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
      continue
    }
    set name [$inst getName]
    if {[nsu::nonscan_reason $name] ne ""} {
      incr kept
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[nsu::iterm $inst $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [nsu::iterm $scan $pin] connect $net
      }
    }
    [nsu::iterm $scan SE] connect $scan_en
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![nsu::is_clock_gate $inst] || [string match "u_test_clocks.*" [$inst getName]]} {
      continue
    }
    set enable [nsu::iterm $inst SE]
    $enable disconnect
    $enable connect $scan_en
    incr gates
  }
  utl::info FLW 903 "scan swap: $swapped scan flops, $kept non-scan flops, $gates clock gates on scan_en"
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# The group gates drive gclk[0] to gclk[3]. Functional clock gates and the
# fabric test mux hang below them or below fab_clk.
proc nsu::group_gate_nets {} {
  set block [ord::get_db_block]
  set nets {}
  for {set group 0} {$group < $nsu::scan_groups} {incr group} {
    set gate [$block findInst "u_test_clocks.u_gate$group.u_icg"]
    if {$gate eq "NULL"} {
      utl::error FLW 904 "group clock gate $group not found"
    }
    lappend nets [[nsu::iterm $gate GCLK] getNet]
  }
  return $nets
}

proc nsu::fabric_net {} {
  set mux [[ord::get_db_block] findInst "u_test_clocks.u_fab_mux.u_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 905 "fabric test clock mux not found"
  }
  return [[nsu::iterm $mux Y] getNet]
}

# Every load of a group clock net is a unit that moves as a whole: a flop, or
# a clock gate with the flops behind it.
proc nsu::unit_flops {iterm} {
  set inst [$iterm getInst]
  if {[nsu::is_scan_flop $inst]} {
    return [list $inst]
  }
  if {[nsu::is_clock_gate $inst]} {
    set flops {}
    foreach load [[[nsu::iterm $inst GCLK] getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        if {[$load getInst] ne $inst} {
          lappend flops {*}[nsu::unit_flops $load]
        }
      }
    }
    return $flops
  }
  return {}
}

proc nsu::fabric_flops {} {
  set flops {}
  foreach load [[nsu::fabric_net] getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend flops {*}[nsu::unit_flops $load]
    }
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Group balance
# ------------------------------------------------------------------------------
# Each group starts with the flops that the RTL puts on its gate. Where a
# group holds more than its share, the units nearest another group's centre
# of gravity are moved to that group's gate until every group is at most at
# the target share, which leaves margin below the 27% limit.
proc nsu::balance_groups {} {
  set gate_nets [nsu::group_gate_nets]
  set fabric [nsu::fabric_flops]
  set total [llength $fabric]
  set units {}
  for {set group 0} {$group < $nsu::scan_groups} {incr group} {
    set count($group) 0
    set sum_x($group) 0.0
    set sum_y($group) 0.0
  }
  set count(0) [llength $fabric]
  foreach flop $fabric {
    lassign [nsu::inst_xy $flop] x y
    set sum_x(0) [expr {$sum_x(0) + $x}]
    set sum_y(0) [expr {$sum_y(0) + $y}]
  }

  for {set group 0} {$group < $nsu::scan_groups} {incr group} {
    foreach iterm [[lindex $gate_nets $group] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set flops [nsu::unit_flops $iterm]
      if {[llength $flops] == 0} {
        continue
      }
      set unit_x 0.0
      set unit_y 0.0
      foreach flop $flops {
        lassign [nsu::inst_xy $flop] x y
        set unit_x [expr {$unit_x + $x}]
        set unit_y [expr {$unit_y + $y}]
      }
      set size [llength $flops]
      lappend units [list $iterm $group $size [expr {$unit_x / $size}] [expr {$unit_y / $size}]]
      incr count($group) $size
      set sum_x($group) [expr {$sum_x($group) + $unit_x}]
      set sum_y($group) [expr {$sum_y($group) + $unit_y}]
      incr total $size
    }
  }

  for {set group 0} {$group < $nsu::scan_groups} {incr group} {
    set centre_x($group) [expr {$sum_x($group) / max(1, $count($group))}]
    set centre_y($group) [expr {$sum_y($group) / max(1, $count($group))}]
    utl::info FLW 906 [format "group %d before balance: %d scan flops (%.1f%%) around (%.1f, %.1f)" \
      $group $count($group) [expr {100.0 * $count($group) / $total}] $centre_x($group) $centre_y($group)]
  }

  set limit [expr {int(floor($nsu::group_target * $total))}]
  set moved 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set over {}
    for {set group 0} {$group < $nsu::scan_groups} {incr group} {
      if {$count($group) > $limit} {
        lappend over $group
      }
    }
    if {[llength $over] == 0} {
      break
    }
    foreach from $over {
      set candidates {}
      foreach unit $units {
        lassign $unit iterm group size x y
        if {$group != $from} {
          continue
        }
        set own [expr {hypot($x - $centre_x($from), $y - $centre_y($from))}]
        for {set to 0} {$to < $nsu::scan_groups} {incr to} {
          if {$to == $from || $count($to) >= $limit} {
            continue
          }
          set cost [expr {hypot($x - $centre_x($to), $y - $centre_y($to)) - $own}]
          lappend candidates [list $cost $to $iterm $size]
        }
      }
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost to iterm size
        if {$count($from) <= $limit} {
          break
        }
        if {[info exists unit_moved($iterm)] || $count($to) + $size > $limit} {
          continue
        }
        set unit_moved($iterm) $to
        incr count($from) -$size
        incr count($to) $size
        incr moved
      }
    }
    set next {}
    foreach unit $units {
      lassign $unit iterm group size x y
      if {[info exists unit_moved($iterm)]} {
        set group $unit_moved($iterm)
      }
      lappend next [list $iterm $group $size $x $y]
    }
    set units $next
  }

  foreach unit $units {
    lassign $unit iterm group
    set net [lindex $gate_nets $group]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }

  set shares {}
  for {set group 0} {$group < $nsu::scan_groups} {incr group} {
    set share [expr {double($count($group)) / $total}]
    lappend shares $share
    utl::info FLW 907 [format "group %d after balance: %d scan flops (%.1f%%)" \
      $group $count($group) [expr {100.0 * $share}]]
  }
  utl::info FLW 908 "group balance moved $moved units"
  return $shares
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Flops are ordered in horizontal bands, alternating direction from band to
# band and from the north edge down, so that each chain starts near its scan
# pins on the north edge.
proc nsu::serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [nsu::inst_xy $flop] x y
    set band [expr {int(floor((1000.0 - $y) / $nsu::band_height))}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  set flops {}
  foreach item $ordered {
    lappend flops [lindex $item 2]
  }
  return $flops
}

# Synchronizer first stages may not end a chain, because the crossing check
# then sees a second load on them.
proc nsu::is_first_stage {inst} {
  return [string match "*stage1*" [$inst getName]]
}

proc nsu::group_flops {group gate_net} {
  set flops {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend flops {*}[nsu::unit_flops $iterm]
    }
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc nsu::connect_si {inst net} {
  set si [nsu::iterm $inst [expr {[nsu::is_scan_flop $inst] ? "SI" : "D"}]]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $net
}

proc nsu::output_net {inst} {
  set pin [expr {[nsu::is_scan_flop $inst] ? "QN" : "Q"}]
  set out [nsu::iterm $inst $pin]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $out connect $net
  }
  return $net
}

proc nsu::add_lockup {after} {
  set block [ord::get_db_block]
  set name "scan_lockup_[llength $nsu::lockups]"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $nsu::lockup_master] $name]
  lassign [nsu::inst_xy $after] x y
  $latch setLocation [nsu::dbu $x] [nsu::dbu $y]
  $latch setPlacementStatus PLACED
  [nsu::iterm $latch CLK] connect [[nsu::iterm $after CLK] getNet]
  [nsu::iterm $latch D] connect [nsu::output_net $after]
  set net [odb::dbNet_create $block "${name}_q"]
  [nsu::iterm $latch Q] connect $net
  lappend nsu::lockups $name
  return $latch
}

# Each scan port gets its own buffer beside its pin, because the port
# buffering of placement has already run and saw no scan nets.
proc nsu::port_buffer {name port_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $nsu::port_buffer] $name]
  set box [[lindex [[$block findBTerm [$port_net getName]] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  return [list $buffer $net]
}

proc nsu::stitch_chain {chain cells} {
  set block [ord::get_db_block]
  set port [nsu::port_net "scan_in\[$chain\]"]
  lassign [nsu::port_buffer "scan_in_buffer_$chain" $port] buffer in_net
  [nsu::iterm $buffer A] connect $port
  [nsu::iterm $buffer Y] connect $in_net
  set previous ""
  set stitched {}
  foreach cell $cells {
    lassign $cell inst domain
    if {$previous eq ""} {
      nsu::connect_si $inst $in_net
    } else {
      lassign $previous previous_inst previous_domain
      if {$previous_domain ne $domain} {
        set latch [nsu::add_lockup $previous_inst]
        lappend stitched [list $latch lockup $previous_domain]
        nsu::connect_si $inst [[nsu::iterm $latch Q] getNet]
      } else {
        nsu::connect_si $inst [nsu::output_net $previous_inst]
      }
    }
    lappend stitched [list $inst flop $domain]
    set previous $cell
  }

  # The port may share its tie net with other loads, in which case it moves
  # to a net of its own.
  set port [nsu::port_net "scan_out\[$chain\]"]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {[llength [$port getITerms]] > 1} {
    $bterm disconnect
    set port [odb::dbNet_create $block "scan_out_port_$chain"]
    $bterm connect $port
  }
  foreach iterm [$port getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  lassign [nsu::port_buffer "scan_out_buffer_$chain" $port] buffer out_net
  odb::dbNet_destroy $out_net
  [nsu::iterm $buffer A] connect [nsu::output_net [lindex $previous 0]]
  [nsu::iterm $buffer Y] connect $port
  return $stitched
}

# Names are written as the Verilog netlist gives them, without the escapes
# of the database.
proc nsu::json_string {text} {
  set text [string map {"\\\[" "\[" "\\\]" "\]"} $text]
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Chains of one group hold equal shares of its flops. In group 0 each chain
# starts with a quarter of the fabric registers, then one lockup latch and a
# quarter of the core registers, so that no chain ends on a fabric register,
# whose scan_out would show a fabric-clocked value against the core clock.
proc nsu::stitch_chains {shares} {
  variable lockups {}
  set gate_nets [nsu::group_gate_nets]
  set chains_json {}
  set groups_json {}
  set total 0
  set fabric {}
  foreach flop [nsu::fabric_flops] {
    lappend fabric $flop
  }

  for {set group 0} {$group < $nsu::scan_groups} {incr group} {
    set core {}
    foreach flop [nsu::serpentine [nsu::group_flops $group [lindex $gate_nets $group]]] {
      lappend core [list $flop core]
    }
    set fabric_cells {}
    if {$group == 0} {
      foreach flop [nsu::serpentine $fabric] {
        lappend fabric_cells [list $flop fabric]
      }
    }
    set count [expr {[llength $core] + [llength $fabric_cells]}]
    incr total $count
    set gate "u_test_clocks.u_gate$group.u_icg"
    lappend groups_json [format {{"group": %d, "gate": %s, "flops": %d, "share": %.4f}} \
      $group [nsu::json_string $gate] $count [lindex $shares $group]]

    for {set part 0} {$part < $nsu::chains_per_group} {incr part} {
      set chain [expr {$group * $nsu::chains_per_group + $part}]
      set piece {}
      foreach cells [list $fabric_cells $core] {
        set size [llength $cells]
        set first [expr {($size * $part) / $nsu::chains_per_group}]
        set last [expr {($size * ($part + 1)) / $nsu::chains_per_group - 1}]
        lappend piece {*}[lrange $cells $first $last]
      }
      if {[nsu::is_first_stage [lindex $piece end 0]]} {
        set piece [lreplace $piece end-1 end [lindex $piece end] [lindex $piece end-1]]
      }
      set stitched [nsu::stitch_chain $chain $piece]
      set cells_json {}
      foreach cell $stitched {
        lassign $cell inst kind domain
        lappend cells_json [format {{"inst": %s, "kind": "%s", "domain": "%s"}} \
          [nsu::json_string [$inst getName]] $kind $domain]
      }
      lappend chains_json [format "{\"chain\": %d, \"group\": %d, \"scan_in\": %s, \"scan_out\": %s,\n   \"cells\": \[\n    %s\]}" \
        $chain $group [nsu::json_string "scan_in\[$chain\]"] [nsu::json_string "scan_out\[$chain\]"] \
        [join $cells_json ",\n    "]]
      utl::info FLW 909 "chain $chain of group $group: [llength $piece] flops"
    }
  }

  set nonscan_json {}
  foreach inst [[ord::get_db_block] getInsts] {
    set reason [nsu::nonscan_reason [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$reason ne "" && [string match "DFF*" $master]} {
      lappend nonscan_json [format {{"inst": %s, "reason": %s}} \
        [nsu::json_string [$inst getName]] [nsu::json_string $reason]]
    }
  }

  set file [open $::env(RESULTS_DIR)/nsu_scan.json w]
  puts $file "{\"design\": \"nsu\", \"scan_enable\": \"scan_en\", \"test_mode\": \"test_mode\","
  puts $file " \"groups\": \[\n  [join $groups_json ",\n  "]\],"
  puts $file " \"chains\": \[\n  [join $chains_json ",\n  "]\],"
  puts $file " \"nonscan\": \[\n  [join $nonscan_json ",\n  "]\]}"
  close $file
  utl::info FLW 910 "stitched $total scan flops in [llength $chains_json] chains with [llength $nsu::lockups] lockup latches"
}
