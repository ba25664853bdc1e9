source $::env(FLOW_DIR)/outline.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The outline procedures look up the flow's PLACE_SITE, which this session
# does not have, so it is taken from the rows.
set ::env(PLACE_SITE) [[[lindex [$block getRows] 0] getSite] getName]

proc microns { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

proc rect { x0 y0 x1 y1 } {
  return "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# FOOTPRINT
# The L is the box less the notch in its upper-right corner: the long leg
# along the bottom and the arm above it on the left.
set die [$block getDieArea]
lassign [notch_box] notch_x notch_y
if { $notch_x <= [$die xMin] || $notch_y <= [$die yMin] } {
  error "notch ($notch_x, $notch_y) lies outside the die"
}
set legs [list \
  [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
  [list [$die xMin] $notch_y $notch_x [$die yMax]]]

# MACRO
set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" ""
lappend lines "MACRO [$block getName]"
lappend lines "    CLASS BLOCK ;"
lappend lines "    ORIGIN 0 0 ;"
lappend lines "    FOREIGN [$block getName] 0 0 ;"
lappend lines "    SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# PINS
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  set supply [expr { $use in { POWER GROUND } }]
  lappend lines "    PIN $name"
  lappend lines "        DIRECTION [$bterm getIoType] ;"
  lappend lines "        USE $use ;"
  set shapes 0
  foreach bpin [$bterm getBPins] {
    lappend lines "        PORT"
    set layer ""
    foreach box [$bpin getBoxes] {
      set box_layer [[$box getTechLayer] getName]
      if { $supply && $box_layer ne "TopMetal1" } {
        error "supply pin $name has a shape on $box_layer"
      }
      if { $box_layer ne $layer } {
        lappend lines "        LAYER $box_layer ;"
        set layer $box_layer
      }
      lappend lines [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr shapes
    }
    lappend lines "        END"
  }
  if { $shapes == 0 } {
    error "pin $name has no shape"
  }
  lappend lines "    END $name"
}

# OBSTRUCTIONS
# Metal1 to Metal5 carry the block's cells and signals, so both legs are
# obstructed whole on them. TopMetal1 is free between the supply straps and
# TopMetal2 is left to the chip, so neither gets an obstruction.
lappend lines "    OBS"
lappend lines "        LAYER OVERLAP ;"
foreach leg $legs {
  lappend lines [rect {*}$leg]
}
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
  lappend lines "        LAYER $layer ;"
  foreach leg $legs {
    lappend lines [rect {*}$leg]
  }
}
lappend lines "    END"
lappend lines "END [$block getName]" "" "END LIBRARY"

set channel [open $::env(LEF_OUTPUT) w]
puts $channel [join $lines "\n"]
close $channel

# NETLISTS
# Fill, antenna and other physical-only cells stay out of both netlists, as
# they do in the flow's own netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        incr signals
      }
    }
    if { $signals == 0 || [$master getType] in { CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP } } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST_OUTPUT)
