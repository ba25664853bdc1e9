# CLOCK LEAF REGROUPING
# The tree builder splits each branch's sinks between its two children in
# equal numbers once a fanout limit is set, whatever their places. On the L
# this hung leaf buffers of the upper arm on branch buffers beside the line
# RAMs: in run full-3, 101 clock nets had a load over 300 um from its driver
# (up to 1,138 um), and the latest clk_core sink came 0.69 ns after the
# earliest. Here the loads of the level above the leaves are dealt out again
# among that level's buffers, nearest first, at most eight to a buffer, so
# that each tree keeps its depth and only the last wires change. Repeater
# buffers that the tree builder put on those nets are taken out first, since
# their nets become short, and dummy loads go with the grouping they balanced.

proc regroup_is_buffer { inst } {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc regroup_driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc regroup_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc regroup_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Buffer stages from an instance up to the first cell that is not a buffer.
proc regroup_depth { inst } {
  set depth 0
  while { $depth < 64 } {
    set net [regroup_input_net $inst]
    if { $net eq "NULL" } {
      return $depth
    }
    set driver [regroup_driver_of $net]
    if { $driver eq "" || ![regroup_is_buffer $driver] } {
      return $depth
    }
    set inst $driver
    incr depth
  }
  utl::error FLW 990 "Clock path above [$inst getName] is deeper than 64 buffers"
}

# Takes out the repeaters that the tree builder put between the children and
# their parents, and returns the parents.
proc regroup_parents { children } {
  set block [ord::get_db_block]
  set removed 0
  set parents [dict create]
  foreach child $children {
    set net [regroup_input_net $child]
    set driver [regroup_driver_of $net]
    while { $driver ne "" && [string match wire* [$driver getName]] } {
      set upper [regroup_input_net $driver]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $upper
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $upper
      set driver [regroup_driver_of $net]
    }
    if { $driver ne "" && [regroup_is_buffer $driver] } {
      dict set parents [$driver getName] $driver
    }
  }
  return [list [dict values $parents] $removed]
}

proc regroup_location { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Deals the loads of one level of buffers out again among them, nearest
# first and at most max_loads to a buffer, moving each buffer to the middle of
# its loads between rounds. Returns the buffers that kept loads and counts.
proc regroup_level { drivers max_loads rounds } {
  set block [ord::get_db_block]
  set loads {}
  set dummies 0
  foreach driver $drivers {
    foreach iterm [[regroup_output_net $driver] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match clkload* [$load getName]] } {
        $iterm disconnect
        odb::dbInst_destroy $load
        incr dummies
        continue
      }
      lappend loads $iterm
    }
  }
  # Every buffer may take up to max_loads. With the builder's own fanout as
  # the cap, the buffers of a level were full to the last load, and the last
  # loads were dealt to whichever buffer had room: in place-5 a level-2
  # buffer drove four branches up to 1,100 um apart.
  set capacity $max_loads
  if { [llength $loads] > $capacity * [llength $drivers] } {
    utl::error FLW 991 "[llength $loads] loads for [llength $drivers] buffers of $capacity"
  }
  set load_xy {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend load_xy [list $x $y]
  }
  set names {}
  set xy [dict create]
  foreach driver $drivers {
    lappend names [$driver getName]
    dict set xy [$driver getName] [regroup_location $driver]
  }
  for { set round 0 } { $round < $rounds } { incr round } {
    set pairs {}
    set index 0
    foreach point $load_xy {
      lassign $point x y
      foreach name $names {
        lassign [dict get $xy $name] dx dy
        lappend pairs [list [expr { abs($x - $dx) + abs($y - $dy) }] $index $name]
      }
      incr index
    }
    set assigned [dict create]
    set count [dict create]
    foreach name $names {
      dict set count $name 0
    }
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance index name
      if { [dict exists $assigned $index] || [dict get $count $name] >= $capacity } {
        continue
      }
      dict set assigned $index $name
      dict incr count $name
    }
    if { $round == $rounds - 1 } {
      break
    }
    # Each buffer to the middle of its loads
    set sums [dict create]
    dict for { index name } $assigned {
      lassign [lindex $load_xy $index] x y
      dict lappend sums $name [list $x $y]
    }
    dict for { name points } $sums {
      set sx 0
      set sy 0
      foreach point $points {
        set sx [expr { $sx + [lindex $point 0] }]
        set sy [expr { $sy + [lindex $point 1] }]
      }
      dict set xy $name [list [expr { $sx / [llength $points] }] [expr { $sy / [llength $points] }]]
    }
  }
  set moved 0
  set index 0
  foreach iterm $loads {
    set net [regroup_output_net [$block findInst [dict get $assigned $index]]]
    if { [$iterm getNet] ne $net } {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    incr index
  }
  set kept {}
  set emptied 0
  foreach driver $drivers {
    set name [$driver getName]
    if { [dict get $count $name] == 0 } {
      set net [regroup_output_net $driver]
      odb::dbInst_destroy $driver
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr emptied
      continue
    }
    if { $rounds > 1 } {
      lassign [dict get $xy $name] x y
      set master [$driver getMaster]
      $driver setLocation [expr { round($x - [$master getWidth] / 2.0) }] [expr { round($y - [$master getHeight] / 2.0) }]
      $driver setPlacementStatus PLACED
    }
    lappend kept $driver
  }
  return [list $kept $moved $dummies $emptied]
}

# Moves each leaf buffer to the middle of its loads. The tree builder left
# about one leaf in six of full-5 and of place-5 over 150 um from its
# farthest load (up to 418 um), most of them in a band along the notch's
# lower edge, and those leaves gave the latest clk_core sinks.
proc regroup_center_leaves { tree leaves } {
  set moved 0
  set far 0
  foreach leaf $leaves {
    set net [regroup_output_net $leaf]
    if { $net eq "NULL" } {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
      }
    }
    if { [llength $points] == 0 } {
      continue
    }
    lassign [regroup_location $leaf] leaf_x leaf_y
    set sx 0
    set sy 0
    set reach 0
    foreach point $points {
      lassign $point x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      set reach [expr { max($reach, abs($x - $leaf_x) + abs($y - $leaf_y)) }]
    }
    if { $reach > 150 * [[ord::get_db_block] getDbUnitsPerMicron] } {
      incr far
    }
    set master [$leaf getMaster]
    set x [expr { round($sx / double([llength $points]) - [$master getWidth] / 2.0) }]
    set y [expr { round($sy / double([llength $points]) - [$master getHeight] / 2.0) }]
    if { [list $x $y] ne [lrange [$leaf getLocation] 0 1] } {
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 988 "$tree: $moved of [llength $leaves] leaf buffers moved to the middle of their loads, $far of them had a load over 150 um away"
}

proc regroup_clock_trees { levels rounds max_loads } {
  set block [ord::get_db_block]
  set trees [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree] } {
      dict lappend trees $tree $inst
    }
  }
  dict for { tree children } $trees {
    regroup_center_leaves $tree $children
    for { set level 1 } { $level <= $levels } { incr level } {
      lassign [regroup_parents $children] parents repeaters
      if { [llength $parents] < 2 } {
        break
      }
      set by_depth [dict create]
      foreach parent $parents {
        dict lappend by_depth [regroup_depth $parent] $parent
      }
      set next {}
      dict for { depth group } $by_depth {
        if { [llength $group] < 2 } {
          set next [concat $next $group]
          continue
        }
        lassign [regroup_level $group $max_loads $rounds] kept moved dummies emptied
        utl::info FLW 992 "$tree, level $level above the leaves: $moved loads moved among [llength $group] buffers, $repeaters repeaters, $dummies dummy loads and $emptied empty buffers removed"
        set next [concat $next $kept]
      }
      set children $next
    }
  }
}

# REGISTER BRANCH DELAY
# The tree builder balanced the register tree of clk_core against the gated
# trees by a chain of delay buffers between the clock mux and the register
# tree's root. Once the register tree is regrouped it is faster, so the chain
# is shortened by as many buffers as lower the latest clk_core sink by more
# than 20 ps without widening the spread of all of them, judged from the
# arrivals at the slow corner with placement parasitics.
proc regroup_tree_root_of { net memo_name } {
  upvar 1 $memo_name memo
  set seen {}
  set root ""
  for { set hop 0 } { $hop < 64 } { incr hop } {
    if { [info exists memo([$net getName])] } {
      set root $memo([$net getName])
      break
    }
    lappend seen [$net getName]
    set driver [regroup_driver_of $net]
    if { $driver eq "" } {
      break
    }
    if { [string match clkbuf_regs_0_* [$driver getName]] } {
      set root regs
      break
    }
    if { ![regroup_is_buffer $driver] && ![string match *lgcp* [[$driver getMaster] getName]] } {
      break
    }
    set net [regroup_input_net $driver]
    if { $net eq "NULL" } {
      break
    }
  }
  if { $root eq "" } {
    set root other
  }
  foreach name $seen {
    set memo($name) $root
  }
  return $root
}

proc trim_register_delay { mux_name } {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  set regs_root ""
  foreach inst [$block getInsts] {
    if { [string match clkbuf_regs_0_* [$inst getName]] } {
      set regs_root $inst
    }
  }
  if { $mux eq "NULL" || $regs_root eq "" } {
    utl::warn FLW 993 "No register branch below $mux_name, delay chain left as built"
    return
  }
  set mux_net [regroup_output_net $mux]
  set chain {}
  set net [regroup_input_net $regs_root]
  while { $net ne $mux_net } {
    set driver [regroup_driver_of $net]
    if { $driver eq "" || ![string match delaybuf_* [$driver getName]] } {
      utl::warn FLW 994 "Register branch of $mux_name is not a plain delay chain, left as built"
      return
    }
    lappend chain $driver
    set net [regroup_input_net $driver]
  }
  if { [llength $chain] == 0 } {
    utl::info FLW 995 "$mux_name: no delay buffers on the register branch"
    return
  }

  # Sink arrivals of the clock behind the mux
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  array set memo {}
  set regs {}
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set pin [$inst findITerm A_CLK]
    } elseif { [$master isSequential] && ![string match *lgcp* [$master getName]] } {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      continue
    }
    # Only sinks behind this mux
    set root [regroup_tree_root_of [$pin getNet] memo]
    set net [$pin getNet]
    set behind 0
    for { set hop 0 } { $hop < 64 } { incr hop } {
      if { $net eq $mux_net } {
        set behind 1
        break
      }
      set driver [regroup_driver_of $net]
      if { $driver eq "" } {
        break
      }
      set net [regroup_input_net $driver]
      if { $net eq "NULL" } {
        break
      }
      if { [string match sg13g2_mux2* [[$driver getMaster] getName]] } {
        break
      }
    }
    if { !$behind } {
      continue
    }
    set arrival [sta::get_property [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    if { $root eq "regs" } {
      lappend regs $arrival
    } else {
      lappend others $arrival
    }
  }
  if { [llength $regs] == 0 || [llength $others] == 0 } {
    utl::warn FLW 996 "$mux_name: [llength $regs] register and [llength $others] other sinks timed, delay chain left as built"
    return
  }
  set regs_max [tcl::mathfunc::max {*}$regs]
  set regs_min [tcl::mathfunc::min {*}$regs]
  set others_max [tcl::mathfunc::max {*}$others]
  set others_min [tcl::mathfunc::min {*}$others]

  # Delay of each chain buffer, from its input to its output
  set delays {}
  foreach buffer $chain {
    set in [sta::get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise]
    set out [sta::get_property [sta::find_pin "[$buffer getName]/X"] arrival_max_rise]
    lappend delays [expr { $out - $in }]
  }
  set best 0
  set best_insertion [expr { max($regs_max, $others_max) }]
  set best_spread [expr { $best_insertion - min($regs_min, $others_min) }]
  set start_insertion $best_insertion
  set start_spread $best_spread
  set removed_delay 0.0
  for { set k 1 } { $k <= [llength $chain] } { incr k } {
    set removed_delay [expr { $removed_delay + [lindex $delays [expr { $k - 1 }]] }]
    set insertion [expr { max($regs_max - $removed_delay, $others_max) }]
    set spread [expr { $insertion - min($regs_min - $removed_delay, $others_min) }]
    if { $insertion < $best_insertion - 0.02 && $spread <= max($start_spread, $best_spread) } {
      set best $k
      set best_insertion $insertion
      set best_spread $spread
    }
  }
  utl::info FLW 997 [format "%s: register sinks %.3f to %.3f ns, other sinks %.3f to %.3f ns, %d of %d delay buffers removed (latest sink %.3f to %.3f ns predicted)" \
    $mux_name $regs_min $regs_max $others_min $others_max $best [llength $chain] $start_insertion $best_insertion]
  for { set k 0 } { $k < $best } { incr k } {
    set buffer [lindex $chain $k]
    set in [regroup_input_net $buffer]
    set out [regroup_output_net $buffer]
    foreach iterm [$out getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $in
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
}
