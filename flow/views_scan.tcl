# ==============================================================================
# views_scan.tcl : scan chains and groups of nsu as a plain file
# ==============================================================================
# Every chain is traced in the database from its scan_in port through buffers,
# scan inputs and lockup latches to its scan_out port, and every cell's clock
# up to its group's clock gate or the fabric clock mux.
set block [ord::get_db_block]

proc nsu::scan_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Group and domain of a cell, from its clock pin
proc nsu::scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [$driver getName]
    if {[regexp {^u_test_clocks\.u_gate(\d)\.u_icg$} $name -> group]} {
      return [list $group core]
    }
    if {$name eq "u_test_clocks.u_fab_mux.u_mux"} {
      return [list 0 fabric]
    }
    if {[nsu::scan_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  utl::error FLW 946 "views: the clock of [$inst getName] reaches no group clock gate"
}

# Chain loads of a net through buffers and inverters, each with the number of
# inversions on the way: scan inputs, lockup data inputs and scan_out ports.
proc nsu::scan_loads {net inversions} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[nsu::scan_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set inverting [string match INV* [[$inst getMaster] getName]]
        lappend loads {*}[nsu::scan_loads $out [expr {$inversions + $inverting}]]
      }
    } elseif {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
      lappend loads [list $inst $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend loads [list [$bterm getName] $inversions]
    }
  }
  return $loads
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set scan_flops 0
set nonscan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && ![string match scan_lockup_* [$inst getName]]} {
    lappend nonscan [list [string map {\\ {}} [$inst getName]] $master]
  }
}

set chain_text ""
for {set group 0} {$group < 4} {incr group} {
  set group_flops($group) 0
}
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set loads [nsu::scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
  set cells {}
  set length 0
  set lockups 0
  set ending ""
  while {[llength $loads] == 1} {
    lassign [lindex $loads 0] load inversions
    if {[string match "scan_out*" $load]} {
      set ending $load
      break
    }
    lassign [nsu::scan_clock $load] cell_group domain
    if {[string match DLL* [[$load getMaster] getName]]} {
      lappend cells [list lockup [string map {\\ {}} [$load getName]] $domain]
      incr lockups
      set loads [nsu::scan_loads [[$load findITerm Q] getNet] $inversions]
      continue
    }
    if {$cell_group != $group} {
      utl::error FLW 947 "views: chain $chain reaches [$load getName] of group $cell_group"
    }
    if {[info exists seen([$load getName])]} {
      utl::error FLW 948 "views: chain $chain passes [$load getName] twice"
    }
    set seen([$load getName]) 1
    lappend cells [list flop [string map {\\ {}} [$load getName]] $domain]
    incr length
    set loads [nsu::scan_loads [[$load findITerm QN] getNet] [expr {$inversions + 1}]]
  }
  if {$ending ne "scan_out\[$chain\]"} {
    utl::error FLW 949 "views: chain $chain ends after $length flops with [llength $loads] next loads, not at scan_out\[$chain\]"
  }
  incr group_flops($group) $length
  incr total $length

  append chain_text "chain $chain group $group scan_in scan_in\[$chain\] scan_out $ending length $length"
  append chain_text " lockups $lockups shift_edge phase$group inverting [expr {$inversions % 2}]\n"
  set position 0
  foreach cell $cells {
    append chain_text "cell [incr position] [join $cell { }]\n"
  }
  append chain_text "end_chain $chain\n"
}
if {$total != $scan_flops} {
  utl::error FLW 950 "views: the chains hold $total of $scan_flops scan flops"
}

# ------------------------------------------------------------------------------
# Scan file
# ------------------------------------------------------------------------------
set file [open $views/nsu_scan.txt w]
puts $file "# Scan chains and groups of nsu, written by make views from [file tail $::env(NSU_ODB)]."
puts $file "#"
puts $file "# Lines that start with # are comments, and fields are separated by blanks."
puts $file "#   design NAME scan_enable PORT test_mode PORT scan_flops N"
puts $file "#   group G gate INSTANCE flops N share PERCENT shift_edge EDGE"
puts $file "#   chain C group G scan_in PORT scan_out PORT length N lockups N shift_edge EDGE inverting 0|1"
puts $file "#   cell POSITION KIND INSTANCE DOMAIN     one line per cell in shift order"
puts $file "#   end_chain C"
puts $file "#   nonscan INSTANCE MASTER"
puts $file "# Position 1 takes scan_in, and the last cell drives scan_out. KIND is flop (a"
puts $file "# scan flop, which shifts SI to QN inverted) or lockup (a DLLx1 latch, open while"
puts $file "# its clock is low, which does not invert). DOMAIN is core for a cell under its"
puts $file "# group's clock gate and fabric for one under the fabric test clock. EDGE phaseG"
puts $file "# is the rising edge of clk at which scan_phase\[1:0\] equals G while scan_en is"
puts $file "# high, so every group shifts once in four clk cycles, 1.25 ns after the group"
puts $file "# before it. inverting is 1 when scan_out gives the complement of the bit that"
puts $file "# entered at scan_in. length counts flops, and share is that of all scan flops."
puts $file "# Instance names are those of the netlist, without the escape of Verilog."
puts $file "design nsu scan_enable scan_en test_mode test_mode scan_flops $scan_flops"
for {set group 0} {$group < 4} {incr group} {
  puts $file [format "group %d gate u_test_clocks.u_gate%d.u_icg flops %d share %.2f shift_edge phase%d" \
    $group $group $group_flops($group) [expr {100.0 * $group_flops($group) / $scan_flops}] $group]
}
puts -nonewline $file $chain_text
foreach cell [lsort -index 0 $nonscan] {
  puts $file "nonscan [join $cell { }]"
}
close $file
utl::info FLW 951 "views: $scan_flops scan flops in 16 chains written to $views/nsu_scan.txt"
