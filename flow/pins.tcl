source $::env(FLOW_DIR)/outline.tcl

# Pins go by interface and edge, on tracks: Metal3 on upright edges, Metal2 on
# level ones. Positions are pin centres in microns, half a pin length inside
# the edge, so that no pin shape reaches into the notch or past the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::track_x 0.48
set ::track_y 0.42
set ::pin_length 0.8
set ::pin_width 0.22
set inset [expr { $::pin_length / 2.0 }]

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc on_track { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

proc pin_column { names x y_start pitch layer } {
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [on_track $y $::track_y]] \
      -pin_size [list $::pin_length $::pin_width]
    set y [expr { $y + $pitch }]
  }
}

proc pin_row { names x_start y pitch layer } {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [on_track $x $::track_x] $y] \
      -pin_size [list $::pin_width $::pin_length]
    set x [expr { $x + $pitch }]
  }
}

lassign [notch_box] notch_x notch_y
set notch_x [expr { double($notch_x) / $dbu }]
set notch_y [expr { double($notch_y) / $dbu }]
set die_right [expr { double([$die xMax]) / $dbu }]

# CORE CLOCK, RESET AND SCAN ON THE LEFT EDGE
# clk_core enters at the height of the junction of the two legs. The line RAMs
# are flush with this edge below, so nothing else goes lower than scan_clk.
pin_column clk_core $inset $notch_y 5.0 Metal3
pin_column scan_clk $inset [expr { $notch_y - 20.0 }] 5.0 Metal3
pin_column [concat rst_core_n scan_mode scan_en [bus scan_in 8] [bus scan_out 8]] \
  $inset [expr { $notch_y + 20.0 }] 5.0 Metal3

# SAMPLE PORT ON THE NOTCH EDGES
# Both notch edges lie inside the box, so these pins are placed on them by
# coordinates, fanning out from the inner corner.
set sample_pins [concat clk_smp rst_smp_n smp_valid [bus smp_data 34]]
set upright [lrange $sample_pins 0 18]
set level [lrange $sample_pins 19 end]
pin_column $upright [expr { $notch_x - $inset }] [expr { $notch_y + 6.0 }] 4.0 Metal3
pin_row $level [expr { $notch_x + 6.0 }] [expr { $notch_y - $inset }] 4.0 Metal2

# GATE PORT ON THE BOTTOM EDGE
# The pins are centred between the line RAMs' right halo and the right edge,
# with clk_mom in the middle of the group.
set ram_right 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [[$block getCoreArea] yMin] } {
    set ram_right [expr { max($ram_right, [[$inst getBBox] xMax] + [[$inst getTransformedHalo] xMax]) }]
  }
}
set ram_right [expr { double($ram_right) / $dbu }]
set gate_pins [concat [bus gate_data 18] gate_valid clk_mom rst_mom_n gate_ready \
  [lrange [bus gate_data 36] 18 end]]
set pitch 6.0
set span [expr { $pitch * ([llength $gate_pins] - 1) }]
pin_row $gate_pins [expr { ($ram_right + $die_right - $span) / 2.0 }] $inset $pitch Metal2
