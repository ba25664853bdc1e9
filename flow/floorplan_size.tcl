source $::env(FLOW_DIR)/outline.tcl

# CELL AREA AT THE FLOORPLAN
# The netlist is counted as the floorplan stage will leave it: ABC buffers
# removed, one tie cell for every load, and every flop on its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set macro_area 0.0
set cell_area 0.0
set buffer_area 0.0
set tie_extra 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set lib_cell [sta::find_liberty_cell $name]
  if { $::env(REMOVE_ABC_BUFFERS) && $lib_cell ne "NULL" && [$lib_cell is_buffer] } {
    set buffer_area [expr { $buffer_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { $name in $tie_cells } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set loads [expr { [llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]] }]
        set tie_extra [expr { $tie_extra + max($loads - 1, 0) * $area }]
      }
    }
  }
  if { [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp scan_name] } {
    set scan_master [$db findMaster $scan_name]
    set scan_extra [expr { $scan_extra + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
set placed_area [expr { $cell_area + $tie_extra + $scan_extra + $macro_area }]

# L CORE
# The box and the notch are the frozen figures of flow/outline.tcl. The netlist
# must still fill the L core to 52% within half a point.
set site [core_site]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set margin_x [expr { 21 * $site_width }]
set margin_y [expr { 3 * $row_height }]
set width $::box_width
set height $::box_height
set core_area [expr { ($width - 2 * $margin_x) * ($height - 2 * $margin_y) \
  - ($width - $::notch_x) * ($height - $::notch_y) }]
set utilization [expr { 100.0 * $placed_area / $core_area }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $width - $margin_x }] [expr { $height - $margin_y }]]

puts [format "Floorplan size: cells %.0f um2 (ABC buffers %.0f left out), ties %.0f, scan %.0f, macros %.0f" \
  $cell_area $buffer_area $tie_extra $scan_extra $macro_area]
puts [format "Floorplan size: box %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2, utilization %.2f%%" \
  $width $height [expr { $width - $::notch_x }] [expr { $height - $::notch_y }] $core_area $utilization]
if { abs($utilization - $::env(CORE_UTIL_TARGET)) > 0.5 } {
  utl::error FLW 998 [format "The netlist fills %.2f%% of the frozen L core, outside %s%% +/- 0.5" \
    $utilization $::env(CORE_UTIL_TARGET)]
}
