# SPARE CELLS
# Clusters of combinational spares for a later metal-only ECO, spread on a
# grid over the standard-cell rows once global placement has spread the
# logic. Each cluster shares one tie-low cell on every input, and every
# spare is dont_touch, so that repair and the tree builder leave it alone.
# No spare flop is made: a flop with its clock tied would be on no scan
# chain, and a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_prefix spare_
set spare_masters {
  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_2
}
set tie_master [$db findMaster sg13g2_tielo]
if { $tie_master eq "NULL" } {
  utl::error FLW 955 "sg13g2_tielo not found"
}

# About one cell in a hundred, counted without taps and fill
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match $spare_prefix* [$inst getName]] } {
    utl::error FLW 956 "[$inst getName] already uses the spare prefix"
  }
  if { ![$master isBlock] && [$master getType] eq "CORE" } {
    incr logic_cells
  }
}
set cluster_size [expr { [llength $spare_masters] + 1 }]
set clusters [expr { int(ceil(0.01 * $logic_cells / $cluster_size)) }]

# GRID OVER THE ROWS
# Candidate points sit on a square grid whose pitch gives the cluster count
# over the rows' area. A point counts only where a row holds it with room
# for a cluster on both sides.
set row_area 0.0
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
  lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pitch [expr { int(sqrt($row_area / $clusters)) }]
set core [$block getCoreArea]
set margin [expr { 20 * [$block getDbUnitsPerMicron] }]
set points {}
for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
  for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
    foreach span $spans {
      lassign $span x0 y0 x1 y1
      if { $y >= $y0 && $y < $y1 && $x - $margin >= $x0 && $x + $margin <= $x1 } {
        lappend points [list $x $y0]
        break
      }
    }
  }
}
if { [llength $points] == 0 } {
  utl::error FLW 957 "No row holds a spare cluster at a pitch of $pitch"
}

# CLUSTERS
set created 0
set index 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master "${spare_prefix}tie_$index"]
  set tie_net [odb::dbNet_create $block "${spare_prefix}low_$index"]
  [$tie findITerm L_LO] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set offset [[$tie getMaster] getWidth]
  foreach name $spare_masters {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      utl::error FLW 958 "$name not found"
    }
    set cell [regsub {^sg13g2_} $name {}]
    set spare [odb::dbInst_create $block $master "${spare_prefix}${cell}_$index"]
    foreach iterm [$spare getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    $spare setLocation [expr { $x + $offset }] $y
    $spare setPlacementStatus PLACED
    set offset [expr { $offset + [$master getWidth] }]
    incr created
  }
  incr created
  incr index
}

# The supply pins are joined before dont_touch is set, because
# global_connect skips dont_touch instances.
global_connect
foreach inst [$block getInsts] {
  if { [string match $spare_prefix* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match $spare_prefix* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
utl::info FLW 959 "$created spare cells in $index clusters of $cluster_size at a pitch of [expr { $pitch / [$block getDbUnitsPerMicron] }] um, for $logic_cells cells"
