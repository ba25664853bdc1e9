# Cells of a synthesized netlist, counted as the specification's cell target
# counts them: logic cells leave out buffers and tie cells.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

set counts { logic 0 buffers 0 ties 0 macros 0 }
set logic_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set lib_cell [sta::find_liberty_cell $name]
  if { [$master isBlock] } {
    dict incr counts macros
  } elseif { $name in { sg13g2_tiehi sg13g2_tielo } } {
    dict incr counts ties
  } elseif { $lib_cell eq "NULL" } {
    error "$name has no Liberty view"
  } elseif { [$lib_cell is_buffer] } {
    dict incr counts buffers
  } else {
    dict incr counts logic
    set logic_area [expr { $logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
set all [expr { [dict get $counts logic] + [dict get $counts buffers] + [dict get $counts ties] }]
puts [format "%-10s %8s %8s %8s %8s %8s %12s" LANES logic buffers ties cells macros "logic um2"]
puts [format "%-10s %8d %8d %8d %8d %8d %12.0f" $::env(LANES) [dict get $counts logic] [dict get $counts buffers] \
  [dict get $counts ties] $all [dict get $counts macros] $logic_area]
