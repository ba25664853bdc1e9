source [file dirname [info script]]/l_outline.tcl

set ::failures 0
proc rule { name passed detail } {
  puts [format "%s %-24s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  if { !$passed } {
    incr ::failures
  }
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Points of a routed wire with the routing level of their layer. A straight
# segment can reach the notch only through a point in it, because the notch
# lies in a corner of the die.
proc wire_points { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      lappend points [list {*}[lrange [$decoder getPoint] 0 1] [[$decoder getLayer] getRoutingLevel]]
    }
  }
  return $points
}

proc near { value target tolerance } {
  return [expr { abs($value - $target) <= $tolerance }]
}

# FLOW SETTINGS
rule routing_layers [expr { $::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5" }] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), Metal1 inside the cells"
rule scan_chain_count [expr { $::env(SCAN_CHAINS) == 8 }] "$::env(SCAN_CHAINS) chains configured"

# UTILIZATION AT THE FLOORPLAN
set floorplan [read_block $::env(FLOORPLAN_ODB)]
set target $::env(CORE_UTIL_TARGET)
set start [utilization_pct $floorplan]
rule floorplan_utilization [expr { abs($start - $target) <= 0.5 }] \
  [format "%.2f%% of the L core at the floorplan, target %s%% +/- 0.5" $start $target]

set block [read_block $::env(PLACED_ODB)]
set tech [[[$block getDataBase] getTech] getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts [format "INFO utilization %.2f%% of the L core in %s" [utilization_pct $block] [file tail $::env(PLACED_ODB)]]

# OUTLINE AND NOTCH
set width [$die dx]
set height [$die dy]
rule outline_aspect [near [expr { double($width) / $height }] 1.5 0.005] \
  [format "box %.2f x %.2f um" [um $block $width] [um $block $height]]

# The flow's frozen box and notch corner, in flow/outline.tcl
set frozen [open [file join [file dirname [info script]] .. flow outline.tcl]]
set outline [read $frozen]
close $frozen
foreach name { box_width box_height notch_x notch_y } {
  if { ![regexp "set ::$name +(\[0-9.\]+)" $outline -> value] } {
    error "flow/outline.tcl sets no $name"
  }
  set frozen_$name [expr { round($value * $dbu) }]
}
rule outline_frozen [expr { $width == $frozen_box_width && $height == $frozen_box_height \
  && [lindex [notch_blockage $block] 0] + ([$die xMax] - [$core xMax]) == [$die xMin] + $frozen_notch_x \
  && [lindex [notch_blockage $block] 1] + ([$die yMax] - [$core yMax]) == [$die yMin] + $frozen_notch_y }] \
  [format "box %.2f x %.2f um and notch corner against flow/outline.tcl" [um $block $width] [um $block $height]]

set notch_x [expr { [$die xMin] + round(0.65 * $width) }]
set notch_y [expr { [$die yMin] + round(0.55 * $height) }]
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
set keepout [notch_blockage $block]
set margin_x [expr { [$die xMax] - [$core xMax] }]
set margin_y [expr { [$die yMax] - [$core yMax] }]
rule notch_blockage [expr { $keepout ne {} && [near [lindex $keepout 0] [expr { $notch_x - $margin_x }] $site_width] \
  && [near [lindex $keepout 1] [expr { $notch_y - $margin_y }] $row_height] }] \
  [format "notch corner at %.2f, %.2f um, hard blockage from %s" [um $block $notch_x] [um $block $notch_y] $keepout]

# The notch as built: the blockage less the margin strip along it
if { $keepout ne {} } {
  set notch [list [expr { [lindex $keepout 0] + $margin_x }] [expr { [lindex $keepout 1] + $margin_y }] \
    [$die xMax] [$die yMax]]
}

set missing {}
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq $layer } {
      lassign [box_list $box] x0 y0 x1 y1
      if { $x0 <= [lindex $notch 0] && $y0 <= [lindex $notch 1] && $x1 >= [lindex $notch 2] && $y1 >= [lindex $notch 3] } {
        set covered 1
      }
    }
  }
  if { !$covered } {
    lappend missing $layer
  }
}
rule notch_obstructions [expr { $missing eq {} }] "routing blockages over the notch, missing on: $missing"

set rows_in 0
foreach row [$block getRows] {
  incr rows_in [overlaps [box_list [$row getBBox]] $keepout]
}
set cells_in {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [$inst isPlaced] && [overlaps [box_list [$inst getBBox]] $keepout] } {
    lappend cells_in [$inst getName]
  }
}
set supply_in 0
set signal_in 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr supply_in [overlaps [box_list $box] $notch]
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach point [wire_points $wire] {
      lassign $point x y
      if { $x > [lindex $notch 0] && $y > [lindex $notch 1] } {
        incr signal_in
        break
      }
    }
  }
}
rule notch_empty [expr { $rows_in == 0 && $cells_in eq {} && $supply_in == 0 && $signal_in == 0 }] \
  "rows $rows_in, instances [llength $cells_in] [lrange $cells_in 0 2], supply shapes $supply_in, signal nets $signal_in"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}

# Side of the macro that holds its signal pins, from their shapes as placed
proc pin_side { inst } {
  set box [$inst getBBox]
  set sides { bottom 0 top 0 left 0 right 0 }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set distances [list bottom [expr { $y - [$box yMin] }] top [expr { [$box yMax] - $y }] \
      left [expr { $x - [$box xMin] }] right [expr { [$box xMax] - $x }]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
}

set legal 1
set all_macros {}
dict for { name insts } $macros {
  foreach inst $insts {
    lappend all_macros $inst
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set status [$inst getPlacementStatus]
    set fixed [expr { $status in { FIRM LOCKED COVER } }]
    set inside [expr { $x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax] }]
    set on_grid [expr { $x0 % 5 == 0 && $y0 % 5 == 0 }]
    if { !$fixed || !$inside || !$on_grid || [overlaps $box $keepout] } {
      set legal 0
      puts "     [$inst getName] status $status inside $inside grid $on_grid"
    }
  }
}
foreach a $all_macros {
  foreach b $all_macros {
    if { $a ne $b && [overlaps [box_list [$a getBBox]] [box_list [$b getBBox]]] } {
      set legal 0
      puts "     [$a getName] overlaps [$b getName]"
    }
  }
}
rule macro_legal [expr { $legal && [llength $all_macros] == 6 }] "[llength $all_macros] macros fixed, inside the core and the L, on grid, apart"

# Line RAMs: two rows of two against the left and bottom edges, both rows facing the channel
set keyed {}
foreach inst [dict get $macros RM_IHPSG13_1P_512x64_c2_bm_bist] {
  lappend keyed [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
}
lassign [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }] \
  lower_left lower_right upper_left upper_right
set rows_ok [expr { [[$lower_left getBBox] yMin] == [[$lower_right getBBox] yMin] \
  && [[$upper_left getBBox] yMin] == [[$upper_right getBBox] yMin] \
  && [[$lower_left getBBox] xMin] == [$core xMin] && [[$upper_left getBBox] xMin] == [$core xMin] \
  && [[$lower_left getBBox] yMin] == [$core yMin] }]
set channel [um $block [expr { [[$upper_left getBBox] yMin] - [[$lower_left getBBox] yMax] }]]
set gap [um $block [expr { [[$upper_right getBBox] xMin] - [[$upper_left getBBox] xMax] }]]
rule line_ram_stack [expr { $rows_ok && [near $channel 160.0 4.0] && [near $gap 60.0 2.0] }] \
  [format "rows flush left and bottom, channel %.2f um, column gap %.2f um" $channel $gap]

set facing {}
foreach inst [list $lower_left $lower_right] {
  lappend facing [$inst getName] [$inst getOrient] [pin_side $inst]
}
foreach inst [list $upper_left $upper_right] {
  lappend facing [$inst getName] [$inst getOrient] [pin_side $inst]
}
set faces_ok 1
foreach { name orient side } [lrange $facing 0 5] {
  set faces_ok [expr { $faces_ok && $side eq "top" }]
}
foreach { name orient side } [lrange $facing 6 end] {
  set faces_ok [expr { $faces_ok && $side eq "bottom" }]
}
rule line_ram_orientation $faces_ok "pins toward the channel: $facing"

# Halos: 10 um on the channel side, 40 um elsewhere
set halos_ok 1
foreach inst $all_macros {
  set halo [$inst getTransformedHalo]
  if { $halo eq "NULL" } {
    set halos_ok 0
    continue
  }
  set expected [list 40.0 40.0 40.0 40.0]
  if { $inst in [list $lower_left $lower_right] } {
    set expected [list 40.0 40.0 40.0 10.0]
  } elseif { $inst in [list $upper_left $upper_right] } {
    set expected [list 40.0 10.0 40.0 40.0]
  }
  set actual [list [um $block [$halo xMin]] [um $block [$halo yMin]] [um $block [$halo xMax]] [um $block [$halo yMax]]]
  if { $actual != $expected } {
    set halos_ok 0
    puts "     [$inst getName] halo $actual, expected $expected"
  }
}
rule macro_halos $halos_ok "channel side 10 um, other sides 40 um"

# Burst and tap RAMs along the top edge of the upper arm, pins down
set top_ok 1
set top_detail {}
foreach master { RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist } {
  foreach inst [dict get $macros $master] {
    set box [$inst getBBox]
    set side [pin_side $inst]
    lappend top_detail [$inst getName] [$inst getOrient] $side
    if { [$box yMax] != [$core yMax] || [$box xMax] > [lindex $keepout 0] || $side ne "bottom" } {
      set top_ok 0
    }
  }
}
rule top_rams $top_ok "flush with the top edge of the arm, pins down: $top_detail"

# KEEP-OUTS
set keepouts [list $keepout]
foreach inst $all_macros {
  set box [$inst getBBox]
  set halo [$inst getTransformedHalo]
  lappend keepouts [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
    [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
}
set row_hits 0
foreach row [$block getRows] {
  foreach area $keepouts {
    incr row_hits [overlaps [box_list [$row getBBox]] $area]
  }
}
set cell_hits {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]] } {
    continue
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  foreach area $keepouts {
    if { [overlaps [list $x $y [expr { $x + 1 }] [expr { $y + 1 }]] $area] } {
      lappend cell_hits [$inst getName]
      break
    }
  }
}
rule keepouts [expr { $row_hits == 0 && $cell_hits eq {} }] \
  "rows in halos or notch $row_hits, cells [llength $cell_hits] [lrange $cell_hits 0 2]"

# PINS
proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc pin_box { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if { $bpin eq "" || [$bpin getPlacementStatus] ni { PLACED FIRM LOCKED COVER } } {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] {*}[box_list $box]]
}

set right_ram_edge 0
foreach inst [list $lower_right $upper_right] {
  set right_ram_edge [expr { max($right_ram_edge, [[$inst getBBox] xMax] + [[$inst getTransformedHalo] xMax]) }]
}
set corner_reach [expr { 200 * $dbu }]
set pin_faults {}
foreach name [concat clk_core rst_core_n scan_clk scan_mode scan_en [bus scan_in 8] [bus scan_out 8]] {
  lassign [pin_box $block $name] layer x0 y0 x1 y1
  if { $layer ne "Metal3" || $x0 != [$die xMin] || $y0 < [$core yMin] || $y1 > [lindex $notch 3] } {
    lappend pin_faults $name
  }
}
foreach name [concat clk_smp rst_smp_n smp_valid [bus smp_data 34]] {
  lassign [pin_box $block $name] layer x0 y0 x1 y1
  set upright [expr { $layer eq "Metal3" && $x1 == [lindex $notch 0] && $y0 >= [lindex $notch 1] \
    && $y1 <= [lindex $notch 1] + $corner_reach }]
  set level [expr { $layer eq "Metal2" && $y1 == [lindex $notch 1] && $x0 >= [lindex $notch 0] \
    && $x1 <= [lindex $notch 0] + $corner_reach }]
  if { !$upright && !$level } {
    lappend pin_faults $name
  }
}
foreach name [concat clk_mom rst_mom_n gate_valid gate_ready [bus gate_data 36]] {
  lassign [pin_box $block $name] layer x0 y0 x1 y1
  if { $layer ne "Metal2" || $y0 != [$die yMin] || $x0 < $right_ram_edge || $x1 > [$core xMax] } {
    lappend pin_faults $name
  }
}
lassign [pin_box $block clk_core] layer x0 y0 x1 y1
set clock_offset [um $block [expr { ($y0 + $y1) / 2 - [lindex $notch 1] }]]
rule pin_sides [expr { $pin_faults eq {} && [$block getBTerms] ne {} }] "off their edge: [lrange $pin_faults 0 5]"
rule clk_core_entry [near $clock_offset 0.0 1.0] [format "clk_core %.2f um from the junction of the legs" $clock_offset]

# SUPPLY AND ROUTING LAYERS
set supply_faults {}
set vertical_top 0
set horizontal_top 0
foreach name { VDD VSS } {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne "TopMetal1" } {
          lappend supply_faults "$name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer ni { Metal1 Metal5 TopMetal1 } } {
        lappend supply_faults "$name strap on $layer"
      }
      if { $layer eq "TopMetal1" } {
        if { [$box getDY] > [$box getDX] } {
          incr vertical_top
        } else {
          incr horizontal_top
        }
      }
    }
  }
}
rule supply_layers [expr { $supply_faults eq {} && $vertical_top > 0 && $horizontal_top == 0 }] \
  "pins and straps on TopMetal1 ($vertical_top upright, $horizontal_top level), Metal5 and Metal1 [lrange [lsort -unique $supply_faults] 0 3]"

set high_signal {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach point [wire_points $wire] {
      if { [lindex $point 2] > 5 } {
        lappend high_signal [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] isSpecial] } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] ni { Metal2 Metal3 Metal4 Metal5 } } {
        lappend high_signal [$bterm getName]
      }
    }
  }
}
rule signal_layers [expr { $high_signal eq {} }] "signal wires or pins above Metal5: [lrange $high_signal 0 3]"

# SCAN CHAINS
# Domains are traced from each flop's clock pin back through the tree, the
# clock gates and the functional input of the clock muxes to a port.
proc clock_port { iterm } {
  for { set hop 0 } { $hop < 64 } { incr hop } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    if { [$net getBTerms] ne {} } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_mux2* $master] } {
      set iterm [$inst findITerm A0]
    } elseif { [string match sg13g2_*lgcp* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master] } {
      set iterm [lindex [lmap term [$inst getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }] 0]
    } else {
      return "$master"
    }
  }
  return ""
}

# Driver instance of an input pin's net, through buffers and inverters. A
# first stage is a flop fed by a flop of another domain, or, in a reset
# synchronizer, by a tie cell.
proc source_inst { iterm } {
  for { set hop 0 } { $hop < 16 } { incr hop } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    if { [$net getBTerms] ne {} } {
      return "port"
    }
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set inst [$candidate getInst]
        if { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
          set iterm [lindex [lmap term [$inst getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }] 0]
          break
        }
        return $inst
      }
    }
  }
  return ""
}

set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst findITerm SCD] ne "NULL" } {
    lappend flops $inst
  } elseif { [regexp {^sg13g2_df} $master] } {
    lappend plain_flops [$inst getName]
  }
}
set domain {}
foreach inst $flops {
  dict set domain [$inst getName] [clock_port [$inst findITerm CLK]]
}
rule scan_flops [expr { $plain_flops eq {} && $flops ne {} }] "[llength $flops] scan flops, plain flops left: [lrange $plain_flops 0 3]"

set expected_domain { 0 clk_smp 1 clk_mom }
for { set i 2 } { $i < 8 } { incr i } {
  dict set expected_domain $i clk_core
}
# Repair puts buffers into chain links and behind ports, so links are
# followed through buffers and delay cells.
proc buffer_output { iterm } {
  set inst [$iterm getInst]
  if { ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || ![$iterm isInputSignal] } {
    return "NULL"
  }
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getNet]
    }
  }
  return "NULL"
}

# Nets reached from a net through buffers and delay cells, the net first
proc buffered_nets { net } {
  set found [list $net]
  for { set k 0 } { $k < [llength $found] && $k < 4096 } { incr k } {
    foreach iterm [[lindex $found $k] getITerms] {
      set out [buffer_output $iterm]
      if { $out ne "NULL" && $out ni $found } {
        lappend found $out
      }
    }
  }
  return $found
}

proc scan_load { net } {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

proc reaches_port { net port } {
  return [expr { [$port getNet] in [buffered_nets $net] }]
}

set seen {}
set chain_faults {}
set core_lengths {}
for { set i 0 } { $i < 8 } { incr i } {
  set input [$block findBTerm "scan_in\[$i\]"]
  set output [$block findBTerm "scan_out\[$i\]"]
  set net [$input getNet]
  set length 0
  set last ""
  set domains {}
  while { 1 } {
    set next [scan_load $net]
    if { $next eq "" || [dict exists $seen [$next getName]] } {
      break
    }
    dict set seen [$next getName] $i
    dict incr domains [dict get $domain [$next getName]]
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  set ends_at_port [expr { $last ne "" && $net ne "NULL" && [reaches_port $net $output] }]
  set ends_on_sync 0
  if { $last ne "" } {
    set source [source_inst [$last findITerm D]]
    if { $source ne "" && $source ne "port" && [[$source getMaster] getName] in { sg13g2_tiehi sg13g2_tielo } } {
      set ends_on_sync 1
    } elseif { $source ne "" && $source ne "port" && [dict exists $domain [$source getName]] \
      && [dict get $domain [$source getName]] ne [dict get $domain [$last getName]] } {
      set ends_on_sync 1
    }
  }
  set pure [expr { [dict keys $domains] eq [list [dict get $expected_domain $i]] }]
  if { $length == 0 || !$ends_at_port || $ends_on_sync || !$pure } {
    lappend chain_faults "chain $i: length $length, domains {$domains}, ends at scan_out $ends_at_port, on a first stage $ends_on_sync"
  }
  if { $i >= 2 } {
    lappend core_lengths $length
  }
  puts "     chain $i: $length flops of $domains"
}
set unchained [expr { [llength $flops] - [dict size $seen] }]
set spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]
rule scan_chains [expr { $chain_faults eq {} && $unchained == 0 && $spread <= 1 }] \
  "8 chains from scan_in to scan_out, one domain each, none ending on a synchronizer, $unchained flops unchained, clk_core lengths $core_lengths [lrange $chain_faults 0 2]"

# SPARE CELLS
# The spares are left out of the rules above by their prefix and counted
# here. Each must be combinational, dont_touch and placed.
set spares 0
set spare_faults {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  incr spares
  set master [$inst getMaster]
  if { [$master isSequential] || ![$inst isDoNotTouch] || ![$inst isPlaced] } {
    lappend spare_faults [$inst getName]
  }
}
rule spare_cells [expr { $spares > 0 && $spare_faults eq {} }] \
  "$spares spare cells, not sequential, dont_touch and placed but [llength $spare_faults] [lrange $spare_faults 0 2]"

# VERDICT
if { $::failures } {
  puts "FLOORPLAN RULES FAILED: $::failures"
  exit 1
}
puts "FLOORPLAN RULES PASSED"
