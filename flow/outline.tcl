# L OUTLINE
# The outline is frozen. doc/plan.rst derives it at 52% starting utilization
# from the netlist of commit 14d3002: a box 1.5 times as wide as it is tall,
# with the notch, kept free for the neighbouring block, in the upper-right 35%
# of its width and 45% of its height, on the site and row grid.
set ::box_width    2222.88
set ::box_height   1481.76
set ::notch_x      1444.80
set ::notch_y      816.48

proc core_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site ne "NULL" } {
      return $site
    }
  }
  utl::error FLW 900 "Site $::env(PLACE_SITE) not found"
}

# Notch of the loaded block in DBU
proc notch_box { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { round($::notch_x * $dbu) + [$die xMin] }] [expr { round($::notch_y * $dbu) + [$die yMin] }] \
    [$die xMax] [$die yMax]]
}

# Notch widened by the core margin, so that it covers the strip between the notch and the rows
proc notch_keepout { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [notch_box] x0 y0 x1 y1
  return [list [expr { $x0 - ([$die xMax] - [$core xMax]) }] [expr { $y0 - ([$die yMax] - [$core yMax]) }] $x1 $y1]
}
