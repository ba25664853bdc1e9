# L OUTLINE PROCEDURES
# The specification's outline: a box 1.5 times as wide as it is tall, with
# the notch in its upper-right 35% of the width and 45% of the height.

proc um { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

# The hard placement blockage in the upper-right corner of the die
proc notch_blockage { block } {
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

# Core area of the L in um2: the core box less its part under the notch blockage
proc l_core_area { block } {
  set core [$block getCoreArea]
  set notch [notch_blockage $block]
  if { $notch eq {} } {
    error "no notch blockage in the upper-right corner of the die"
  }
  lassign $notch x0 y0 x1 y1
  set cut_x [expr { max(0, min($x1, [$core xMax]) - max($x0, [$core xMin])) }]
  set cut_y [expr { max(0, min($y1, [$core yMax]) - max($y0, [$core yMin])) }]
  return [expr { [um $block [$core dx]] * [um $block [$core dy]] - [um $block $cut_x] * [um $block $cut_y] }]
}

# Standard cells and macros in um2
proc placed_areas { block } {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { [$master getType] ne "CORE_SPACER" } {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $macros]
}

proc utilization_pct { block } {
  lassign [placed_areas $block] cells macros
  return [expr { 100.0 * ($cells + $macros) / [l_core_area $block] }]
}

proc read_block { file } {
  if { ![file exists $file] } {
    error "$file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
