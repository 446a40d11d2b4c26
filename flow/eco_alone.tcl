# ==============================================================================
# eco_alone.tcl : one corner's misses in a session of its own
# ==============================================================================
# Sign-off times each mode and corner in a session of its own. The ECO's main
# session holds the slow and the fast corner at once, and its readings can
# differ from sign-off's by a few picoseconds, so the ECO's last rounds take
# their misses from this session. It reads the database written by the
# caller (NSU_ECO_ODB), one corner's Liberty alone (NSU_ECO_LIBS), the
# constraints that the caller wrote (NSU_ECO_SDC) and the routed parasitics
# (NSU_ECO_SPEF; placement estimates where it is empty), and writes each
# endpoint whose worst path of the kind NSU_ECO_DELAY (min or max) has less
# than NSU_ECO_ALONE_MARGIN ps of slack to
# NSU_ECO_MISSES, tab-separated: the slack in ps, the endpoint pin, the
# launching instance (empty for a port) and the instances between the launch
# and the capturing register.
#
# With NSU_ECO_SCAN_CROSSING = 1 the session reads the flow's constraints
# (NSU_ECO_FLOW_SDC) instead, with the scan ports timed as in the functional
# mode (NSU_ECO_FUNC_SDC): the flow's constraints time scan data on clk alone
# and cut the scan ports from fab_clk, but in the functional mode the first
# register of chains 0 to 3 is a fabric register, so scan_in crosses to
# fab_clk under the crossings' one-period bound, with the functional mode's
# input delay. The two cuts are dropped and that input delay is set; only
# paths between the scan ports and fab_clk are then reported.
foreach lib $::env(NSU_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(NSU_ECO_ODB)
set ::clock_tree_built 1

proc nsu_alone_fail {message} {
  utl::error FLW 938 "alone session: $message"
}

if {$::env(NSU_ECO_SCAN_CROSSING)} {
  set file [open $::env(NSU_ECO_FLOW_SDC)]
  set text [read $file]
  close $file
  set file [open $::env(NSU_ECO_FUNC_SDC)]
  set func [read $file]
  close $file
  # The functional mode's scan input delay, read from its own constraints.
  if {![regexp {\nset_input_delay\s+\{\*\}\$core\s+-max\s+(\d+)\s+\$scan_in\n} $func -> scan_in_max]} {
    nsu_alone_fail "no scan_in input delay found in $::env(NSU_ECO_FUNC_SDC)"
  }
  foreach cut {
    {set_false_path -from $scan_in -to [get_clocks fab_clk]}
    {set_false_path -from [get_clocks fab_clk] -to [get_ports {scan_out[*]}]}
  } {
    set lines [regexp -all -inline -lineanchor "^[regsub -all {[][{}$*]} $cut {\\&}]\$" $text]
    if {[llength $lines] != 1} {
      nsu_alone_fail "expected one line '$cut' in $::env(NSU_ECO_FLOW_SDC), found [llength $lines]"
    }
    set text [string map [list $cut "# dropped for the functional scan crossing: $cut"] $text]
  }
  append text "\nset_input_delay {*}\$core -max $scan_in_max \$scan_in\n"
  set sdc $::env(NSU_ECO_MISSES).sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  read_sdc $sdc
} else {
  read_sdc $::env(NSU_ECO_SDC)
}
if {$::env(NSU_ECO_SPEF) ne ""} {
  read_spef $::env(NSU_ECO_SPEF)
} else {
  # Placement estimates, for a probe of an unrouted database.
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Each search frees the paths of the one before, so every search's paths are
# turned into lines before the next.
proc nsu_alone_inst {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  # A port's pin belongs to the top instance, whose name is empty.
  return [get_full_name $inst]
}

proc nsu_alone_lines {ends} {
  set lines {}
  foreach end $ends {
    set launch [nsu_alone_inst [get_property $end startpoint]]
    set capture [nsu_alone_inst [get_property $end endpoint]]
    # The path's pins run from the endpoint back to the startpoint and on
    # through the launching clock's tree when clocks are propagated: only the
    # data part, between the two, is kept.
    set pins [[$end path] pins]
    set names {}
    foreach pin $pins {
      lappend names [get_full_name $pin]
    }
    set from [lsearch -exact $names [get_full_name [get_property $end startpoint]]]
    set to [lsearch -exact $names [get_full_name [get_property $end endpoint]]]
    if {$from < 0 || $to < 0} {
      nsu_alone_fail "path to [lindex $names $to] lacks its startpoint or endpoint among its pins"
    }
    set insts {}
    foreach pin [lrange $pins [expr {min($from, $to)}] [expr {max($from, $to)}]] {
      set name [nsu_alone_inst $pin]
      if {$name ne "" && $name ne $launch && $name ne $capture && $name ni $insts} {
        lappend insts $name
      }
    }
    lappend lines [concat [list [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]] $launch] $insts]
  }
  return $lines
}

set margin $::env(NSU_ECO_ALONE_MARGIN)
set kind $::env(NSU_ECO_DELAY)
if {$::env(NSU_ECO_SCAN_CROSSING)} {
  set scan_in [get_ports {scan_in[*]}]
  set scan_out [get_ports {scan_out[*]}]
  set fabric [get_clocks fab_clk]
  # The session is only worth its figure if the crossing is timed at all.
  if {[llength [find_timing_paths -path_delay $kind -from $scan_in -to $fabric -group_path_count 1]] == 0} {
    nsu_alone_fail "no path from scan_in to fab_clk is timed"
  }
  set lines [concat \
    [nsu_alone_lines [find_timing_paths -path_delay $kind -from $scan_in -to $fabric -group_path_count 1000 \
       -endpoint_path_count 1 -slack_max $margin]] \
    [nsu_alone_lines [find_timing_paths -path_delay $kind -from $fabric -to $scan_out -group_path_count 1000 \
       -endpoint_path_count 1 -slack_max $margin]]]
} else {
  set lines [nsu_alone_lines [find_timing_paths -path_delay $kind -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $margin]]
}

set out [open $::env(NSU_ECO_MISSES) w]
set worst ""
foreach line $lines {
  set slack [lindex $line 0]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  puts $out [join $line "\t"]
}
close $out
utl::info FLW 939 [format "alone session (%s, %s%s): %d endpoints under %s ps, worst %s ps" \
  [file tail [lindex $::env(NSU_ECO_LIBS) 0]] $kind \
  [expr {$::env(NSU_ECO_SCAN_CROSSING) ? ", functional scan crossing" : ""}] \
  [llength $lines] $margin [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
