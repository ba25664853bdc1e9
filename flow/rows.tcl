source $::env(FLOW_DIR)/outline.tcl

# ROWS
# Rows are cut out of the notch, and out of every macro with its halo, so
# that no cell can be placed there and no rail follows.
set block [ord::get_db_block]
set blocked [list [notch_keepout]]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getTransformedHalo]
  lappend blocked [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
    [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
}

set min_sites 10
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach rect $blocked {
    lassign $rect x0 y0 x1 y1
    if { $y0 >= [$box yMax] || $y1 <= [$box yMin] } {
      continue
    }
    set kept {}
    foreach span $free {
      lassign $span a b
      if { $x1 <= $a || $x0 >= $b } {
        lappend kept $span
        continue
      }
      if { $x0 > $a } {
        lappend kept [list $a $x0]
      }
      if { $x1 < $b } {
        lappend kept [list $x1 $b]
      }
    }
    set free $kept
  }
  if { $free eq [list [list [$box xMin] [$box xMax]]] } {
    continue
  }

  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set part 0
  foreach span $free {
    lassign $span a b
    set first [expr { int(ceil(double($a - $origin_x) / $site_width)) }]
    set last [expr { int(floor(double($b - $origin_x) / $site_width)) }]
    if { $last - $first < $min_sites } {
      continue
    }
    odb::dbRow_create $block ${name}_$part $site [expr { $origin_x + $first * $site_width }] $origin_y \
      $orient HORIZONTAL [expr { $last - $first }] $site_width
    incr part
  }
}
