# ==============================================================================
# eco_dump.tcl : the ECO patch's cells and nets on a database, for a picture
# ==============================================================================
# Writes NSU_ECO_DUMP with the die, the macros, every patch cell (the patch
# stage's list and the timing stage's hold buffers), and each net that the
# patch stage names with the box of its pins, for scripts/eco_picture.py.
read_db $::env(NSU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
set out [open $::env(NSU_ECO_DUMP) w]
set points {}
set polygon [$block getDieAreaPolygon]
if {[catch {$polygon getPoints} corners]} {
  set corners [[$polygon get 0] getPoints]
}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points [um [$point getX]] [um [$point getY]]
}
puts $out "die $points"
set names [dict create]
set file [open $::env(NSU_PATCH_DIR)/added.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set names [string map {"\[" "\\\[" "\]" "\\\]"} [lindex $line 1]] 1
  }
}
close $file
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    continue
  }
  set name [$inst getName]
  set kind ""
  if {[string match eco_hold_* $name]} {
    set kind hold
  } elseif {[dict exists $names $name]} {
    set kind [expr {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]] ? "register" : "gate"}]
  }
  if {$kind ne ""} {
    puts $out "cell $kind [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
    incr cells
  }
}
set file [open $::env(NSU_PATCH_DIR)/nets.txt]
set nets 0
foreach name [split [read $file] "\n"] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  puts $out "net [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]] [llength $xs] $name"
  incr nets
}
close $file
close $out
if {$cells == 0 || $nets == 0} {
  utl::error FLW 1070 "eco_dump: $cells patch cells and $nets nets found"
}
utl::info FLW 1071 "eco_dump: $cells patch cells and $nets nets written to $::env(NSU_ECO_DUMP)"
