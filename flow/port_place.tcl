# PORT BUFFERS BESIDE THEIR PINS
# buffer_ports adds one buffer on each data port before global placement.
# The placer sees a two-pin net on each side of it and leaves it anywhere
# on the way to the logic: in run full-8, the output buffers stood 216 to
# 2,272 um from their pins. write_timing_model builds an output's arc from
# that buffer and the table's load alone, without its wire to the pin, so
# the slow Liberty of full-8 read scan_out[2] 0.73 ns faster than the
# database. Each port buffer moves here beside its pin, a few microns inside
# the core, before the placed netlist is buffered: repair_design then
# drives the long wire from inside, and the port's own net stays short for
# the chip and for the model. Clock ports keep their place (the tree starts
# there).
source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [notch_keepout] nx0 ny0 nx1 ny1
set inset [expr { round(4.0 * $dbu) }]

set clock_ports {}
foreach clk [all_clocks] {
  foreach src [get_property $clk sources] {
    if { [get_property $src is_port] } {
      lappend clock_ports [get_full_name $src]
    }
  }
}

# A point inside the core and outside the notch's keep-out
proc port_place_legal { x y } {
  upvar 1 core core nx0 nx0 ny0 ny0 nx1 nx1 ny1 ny1
  if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
    return 0
  }
  if { $x > $nx0 && $y > $ny0 } {
    return 0
  }
  return 1
}

set moved 0
set longest 0.0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if { ![string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set bbox [$bterm getBBox]
  set px [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
  set py [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
  # The nearest legal point: clamped into the core, then pushed out of the
  # notch's keep-out through the nearer of its two inner edges.
  set x [expr { min(max($px, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth]) }]
  set y [expr { min(max($py, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight]) }]
  if { ![port_place_legal $x $y] || ![port_place_legal [expr { $x + [$master getWidth] }] [expr { $y + [$master getHeight] }]] } {
    if { $x - $nx0 < $y - $ny0 } {
      set x [expr { $nx0 - $inset - [$master getWidth] }]
    } else {
      set y [expr { $ny0 - $inset - [$master getHeight] }]
    }
  }
  lassign [$inst getLocation] ox oy
  set distance [expr { (abs($ox - $x) + abs($oy - $y)) / double($dbu) }]
  set longest [expr { max($longest, $distance) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if { $moved == 0 } {
  utl::error FLW 978 "No port buffer found to place beside its pin"
}
utl::info FLW 979 [format "%d port buffers moved beside their pins, the farthest by %.0f um" $moved $longest]
