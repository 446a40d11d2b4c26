# ==============================================================================
# views_abstract.tcl : abstract LEF of nsu with its L outline
# ==============================================================================
# write_abstract_lef gives the signal pins, but it obstructs the bounding box
# on every layer and gives the grid on M9 alone. Its signal pins are kept, and
# the supply pins and the obstructions are drawn again from the database.
set raw_lef [file join $::env(OBJECTS_DIR) nsu_abstract.lef]
write_abstract_lef $raw_lef

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [nsu::die] die_x0 die_y0 die_x1 die_y1 die_xn die_yn

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# The M8 and M9 straps are the supply pins, and the bumps land on M9.
set supply_pins ""
foreach {net_name use} {VDD POWER VSS GROUND} {
  append supply_pins "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  foreach layer {M8 M9} {
    append supply_pins "      LAYER $layer ;\n"
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          append supply_pins [format "        RECT %.3f %.3f %.3f %.3f ;\n" \
            [nsu::um [$box xMin]] [nsu::um [$box yMin]] [nsu::um [$box xMax]] [nsu::um [$box yMax]]]
          incr straps
        }
      }
    }
    if {$straps == 0} {
      utl::error FLW 943 "views: $net_name has no strap on $layer"
    }
  }
  append supply_pins "    END\n  END $net_name\n"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------
# M1 to M7 are covered over the L and left open over the notch. Each signal
# pin is cleared by one track pitch on its own layer so that the top can reach
# it from outside.
set outline [odb::subtractSet \
  [odb::newSetFromRect [nsu::dbu $die_x0] [nsu::dbu $die_y0] [nsu::dbu $die_x1] [nsu::dbu $die_y1]] \
  [odb::newSetFromRect [nsu::dbu $die_xn] [nsu::dbu $die_yn] [nsu::dbu $die_x1] [nsu::dbu $die_y1]]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set cover($layer) $outline
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![info exists cover($layer)]} {
        utl::error FLW 944 "views: pin [$bterm getName] on $layer, outside M1 to M7"
      }
      set pitch [[$tech findLayer $layer] getPitch]
      set cover($layer) [odb::subtractSet $cover($layer) [odb::newSetFromRect \
        [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]]
    }
  }
}

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n"
  foreach rect [odb::getRectangles $cover($layer)] {
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      [nsu::um [$rect xMin]] [nsu::um [$rect yMin]] [nsu::um [$rect xMax]] [nsu::um [$rect yMax]]]
  }
}
append obstructions "  END\n"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
set source [open $raw_lef]
set lines [split [read $source] "\n"]
close $source

set target [open $views/nsu.lef w]
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {[regexp $skip $line]} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)\s*$} $line -> net_name]} {
    set skip "^  END $net_name\\s*\$"
    continue
  }
  if {[regexp {^  OBS\s*$} $line]} {
    set skip {^  END\s*$}
    continue
  }
  if {[regexp {^END nsu\s*$} $line]} {
    puts -nonewline $target $supply_pins
    puts -nonewline $target $obstructions
  }
  puts $target $line
  if {[regexp {^  SIZE } $line]} {
    puts $target [format "  # L outline: the notch from (%.3f, %.3f) to the northeast corner is free on every layer" \
      $die_xn $die_yn]
  }
}
close $target
utl::info FLW 945 "views: abstract written to $views/nsu.lef"
