# L OUTLINE
# The box is 1.5 times as wide as it is tall. The notch, kept free for the
# neighbouring block, takes the upper-right 35% of its width and 45% of its height.
set ::outline_aspect      1.5
set ::notch_width_share   0.35
set ::notch_height_share  0.45

# Lower-left corner of the notch in microns, on the site and row grid
proc notch_corner { width height site_width row_height } {
  set x [expr { round($width * (1.0 - $::notch_width_share) / $site_width) * $site_width }]
  set y [expr { round($height * (1.0 - $::notch_height_share) / $row_height) * $row_height }]
  return [list $x $y]
}

proc core_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site ne "NULL" } {
      return $site
    }
  }
  utl::error FLW 900 "Site $::env(PLACE_SITE) not found"
}

# Notch of the loaded block in DBU, from its die and the core site
proc notch_box { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set site [core_site]
  set dbu [$block getDbUnitsPerMicron]
  lassign [notch_corner [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }] \
    [expr { double([$site getWidth]) / $dbu }] [expr { double([$site getHeight]) / $dbu }]] x y
  return [list [expr { round($x * $dbu) + [$die xMin] }] [expr { round($y * $dbu) + [$die yMin] }] \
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
