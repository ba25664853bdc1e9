# Macros are found by master. All signal pins of these RAMs lie on the bottom
# edge, so R0 faces them down and MX faces them up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  if { $found eq {} } {
    utl::error FLW 901 "No instance of $master_name"
  }
  return [lsort -dictionary $found]
}

proc um { dbu_value } {
  return [expr { double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# LINE RAMS
# Two rows of two against the left and bottom core edges. The lower row is
# mirrored so that both rows face the channel between them, which opens to the
# right, and the column gap lets wires and the clock in from above.
set line_rams [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if { [llength $line_rams] != 4 } {
  utl::error FLW 902 "Expected four line RAMs, found [llength $line_rams]"
}
set line_master [[$block findInst [lindex $line_rams 0]] getMaster]
set line_width [um [$line_master getWidth]]
set line_height [um [$line_master getHeight]]
set channel 160.0
set column_gap 60.0
set channel_halo 10.0
set halo 40.0

set left [um [$core xMin]]
set bottom [um [$core yMin]]
set upper_y [expr { $bottom + $line_height + $channel }]
set right_x [expr { $left + $line_width + $column_gap }]
set line_slots [list \
  [list $left    $bottom  MX] [list $right_x $bottom  MX] \
  [list $left    $upper_y R0] [list $right_x $upper_y R0]]

foreach name $line_rams slot $line_slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# TOP EDGE RAMS
# The burst RAM sits in the upper left corner and the tap RAM against the
# inner corner of the arm, both flush with the top edge and facing down.
source $::env(FLOW_DIR)/outline.tcl
lassign [notch_keepout] arm_right
set top [um [$core yMax]]
set burst_ram [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set tap_ram [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set burst_master [[$block findInst $burst_ram] getMaster]
set tap_master [[$block findInst $tap_ram] getMaster]
place_macro -macro_name $burst_ram -orientation R0 -exact \
  -location [list $left [expr { $top - [um [$burst_master getHeight]] }]]
place_macro -macro_name $tap_ram -orientation R0 -exact \
  -location [list [expr { [um $arm_right] - [um [$tap_master getWidth]] }] \
    [expr { $top - [um [$tap_master getHeight]] }]]

# HALOS
# Halos are given in the master's frame (left, bottom, right, top), where the
# pins are on the bottom edge. The line RAMs keep 10 um on their pin side,
# which faces the channel, so that the channel holds their wrapper flops.
proc set_halo { name left bottom right top } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create [[ord::get_db_block] findInst $name] [expr { round($left * $dbu) }] \
    [expr { round($bottom * $dbu) }] [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
}

foreach name $line_rams {
  set_halo $name $halo $channel_halo $halo $halo
}
foreach name [list $burst_ram $tap_ram] {
  set_halo $name $halo $halo $halo $halo
}
