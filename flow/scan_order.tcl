# ==============================================================================
# scan_order.tcl : chain order by clock leaf after the tree
# ==============================================================================
package require json

# Names in the chain file are the Verilog netlist's, without the escapes of
# the database.
proc nsu::db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc nsu::find_inst {name} {
  set inst [[ord::get_db_block] findInst [nsu::db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "chain cell $name is not in the database"
  }
  return $inst
}

proc nsu::clock_net_of {inst} {
  return [[nsu::iterm $inst CLK] getNet]
}

# Flops stay in their placement order, but all flops of one clock leaf are
# taken together where the first of them comes, so that most shift hops join
# two flops on one leaf buffer.
proc nsu::leaf_order {flops} {
  set leaves {}
  set members [dict create]
  foreach flop $flops {
    set leaf [nsu::clock_net_of $flop]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
      dict set members $leaf {}
    }
    dict lappend members $leaf $flop
  }
  set ordered {}
  foreach leaf $leaves {
    lappend ordered {*}[dict get $members $leaf]
  }
  if {[nsu::is_first_stage [lindex $ordered end]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }
  return $ordered
}

proc nsu::hops_on_one_leaf {flops} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[nsu::clock_net_of [lindex $flops $i]] eq [nsu::clock_net_of [lindex $flops [expr {$i - 1}]]]} {
      incr count
    }
  }
  return $count
}

# One run of flops between the chain's ends and its lockup latches is stitched
# again. The net on the first flop's scan input stays the run's head, and the
# pin that the last flop drove (a lockup's D or the scan-out buffer) its tail.
proc nsu::restitch_run {flops ordered tail} {
  set head [[nsu::iterm [lindex $flops 0] SI] getNet]
  foreach flop $flops {
    [nsu::iterm $flop SI] disconnect
  }
  set net $head
  foreach flop $ordered {
    [nsu::iterm $flop SI] connect $net
    set net [nsu::output_net $flop]
  }
  $tail disconnect
  $tail connect $net
}

proc nsu::chain_json {chain} {
  set cells_json {}
  foreach cell [dict get $chain cells] {
    lappend cells_json [format {{"inst": %s, "kind": "%s", "domain": "%s"}} \
      [nsu::json_string [dict get $cell inst]] [dict get $cell kind] [dict get $cell domain]]
  }
  return [format "{\"chain\": %d, \"group\": %d, \"scan_in\": %s, \"scan_out\": %s,\n   \"cells\": \[\n    %s\]}" \
    [dict get $chain chain] [dict get $chain group] [nsu::json_string [dict get $chain scan_in]] \
    [nsu::json_string [dict get $chain scan_out]] [join $cells_json ",\n    "]]
}

# Stitching left repair buffers of placement on some scan nets, and a buffer
# whose load moved away is removed.
proc nsu::remove_dead_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[nsu::iterm $inst Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# The placement's chain file stays as it is, because the clock tree stage may
# run again from the same placed database.
proc nsu::reorder_chains {} {
  set file [open $::env(RESULTS_DIR)/nsu_scan.json]
  set scan [json::json2dict [read $file]]
  close $file

  set block [ord::get_db_block]
  set before 0
  set after 0
  set hops 0
  set chains {}
  foreach chain [dict get $scan chains] {
    set cells [dict get $chain cells]
    set new_cells {}
    set run {}
    lappend cells [dict create inst "" kind end domain ""]
    foreach cell $cells {
      if {[dict get $cell kind] eq "flop"} {
        lappend run $cell
        continue
      }

      # A lockup or the chain's end closes the run
      if {[llength $run] > 0} {
        set flops {}
        foreach item $run {
          lappend flops [nsu::find_inst [dict get $item inst]]
        }
        set domain [dict get [lindex $run 0] domain]
        if {[dict get $cell kind] eq "lockup"} {
          set tail [nsu::iterm [nsu::find_inst [dict get $cell inst]] D]
        } else {
          set tail [nsu::iterm [$block findInst "scan_out_buffer_[dict get $chain chain]"] A]
        }
        set ordered [nsu::leaf_order $flops]
        incr before [nsu::hops_on_one_leaf $flops]
        incr after [nsu::hops_on_one_leaf $ordered]
        incr hops [expr {[llength $flops] - 1}]
        nsu::restitch_run $flops $ordered $tail
        foreach flop $ordered {
          lappend new_cells [dict create inst [string map {"\\\[" "\[" "\\\]" "\]"} [$flop getName]] \
            kind flop domain $domain]
        }
        set run {}
      }
      if {[dict get $cell kind] eq "lockup"} {
        lappend new_cells $cell
      }
    }
    dict set chain cells $new_cells
    lappend chains [nsu::chain_json $chain]
  }

  set groups_json {}
  foreach group [dict get $scan groups] {
    lappend groups_json [format {{"group": %d, "gate": %s, "flops": %d, "share": %.4f}} \
      [dict get $group group] [nsu::json_string [dict get $group gate]] [dict get $group flops] \
      [dict get $group share]]
  }
  set nonscan_json {}
  foreach item [dict get $scan nonscan] {
    lappend nonscan_json [format {{"inst": %s, "reason": %s}} \
      [nsu::json_string [dict get $item inst]] [nsu::json_string [dict get $item reason]]]
  }
  set file [open $::env(RESULTS_DIR)/nsu_scan_cts.json w]
  puts $file "{\"design\": \"nsu\", \"scan_enable\": \"scan_en\", \"test_mode\": \"test_mode\","
  puts $file " \"groups\": \[\n  [join $groups_json ",\n  "]\],"
  puts $file " \"chains\": \[\n  [join $chains ",\n  "]\],"
  puts $file " \"nonscan\": \[\n  [join $nonscan_json ",\n  "]\]}"
  close $file
  utl::info FLW 931 "chains ordered by clock leaf: $after of $hops shift hops on one leaf, $before before"
  utl::info FLW 932 "[nsu::remove_dead_buffers] buffers without load removed"
}
