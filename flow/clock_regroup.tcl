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

# Net at the top of the buffer chain above an instance
proc regroup_tree_of { inst } {
  for { set hop 0 } { $hop < 64 } { incr hop } {
    set net [regroup_input_net $inst]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [regroup_driver_of $net]
    if { $driver eq "" || ![regroup_is_buffer $driver] } {
      return [$net getName]
    }
    set inst $driver
  }
  return ""
}

proc regroup_is_leaf { inst } {
  set net [regroup_output_net $inst]
  if { $net eq "NULL" } {
    return 0
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![regroup_is_sink $iterm] } {
      return 0
    }
    incr sinks
  }
  return [expr { $sinks > 0 }]
}

# A leaf is any tree buffer that drives clock pins alone. The builder
# clusters the sinks of large nets only, and in the trees of the smaller
# gates (stream decoder, output formatter, solver pipeline) its level
# buffers drove six flops up to 880 um apart with 0.3 to 0.46 ns of slew.
# There the clock pins are dealt out again among the leaves of one depth,
# nearest first. The builder's own clusters are kept, since dealing them
# out again left the last pins of the tap tree on leaves 400 um away.
proc regroup_clock_trees { levels rounds max_loads } {
  set block [ord::get_db_block]
  set trees [dict create]
  foreach inst [$block getInsts] {
    if { [string match clkbuf_* [$inst getName]] && [regroup_is_buffer $inst] && [regroup_is_leaf $inst] } {
      set tree [regroup_tree_of $inst]
      if { $tree ne "" } {
        dict lappend trees $tree $inst
      }
    }
  }
  dict for { tree leaves } $trees {
    regroup_center_leaves $tree $leaves
    set by_depth [dict create]
    foreach leaf $leaves {
      dict lappend by_depth [regroup_depth $leaf] $leaf
    }
    set children {}
    dict for { depth group } $by_depth {
      set clustered [llength [lsearch -all -glob [lmap leaf $group { $leaf getName }] clkbuf_leaf_*]]
      if { [llength $group] < 2 || $clustered > 0 } {
        set children [concat $children $group]
        continue
      }
      lassign [regroup_level $group $max_loads $rounds] kept moved
      utl::info FLW 989 "$tree, leaves at depth $depth: $moved clock pins moved among [llength $group] leaf buffers"
      set children [concat $children $kept]
    }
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

# DELAY CHAINS
# The tree builder balances the register tree of clk_core against the gated
# trees by chains of delay buffers, on the register branch and in front of
# the gates. The post steps change each tree by a different amount, so in run
# full-12 the latest sinks were behind the six delay buffers of the sample
# gate, and the equalizer's bank gate, which has no chain, later came
# 0.2 ns before the other branches. The branches are balanced again from the
# arrivals at the slow corner with placement parasitics, one buffer at a
# time. A buffer comes out of the chain above the latest sinks while that
# lowers the latest sink by more than 20 ps and does not widen the spread,
# and a delay buffer goes in front of the gate or root above the earliest
# sinks while that narrows the spread by more than 20 ps and does not raise
# the latest sink.

proc regroup_is_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    return 1
  }
  return [expr { [$master isSequential] && ![string match *lgcp* [$master getName]] }]
}

proc regroup_is_branch_root { inst } {
  return [expr { [string match *lgcp* [[$inst getMaster] getName]] || [string match clkbuf_regs_0_* [$inst getName]] }]
}

# Sink clock pins below a net, each with the chain heads and branch roots above it
proc regroup_collect_sinks { net above sinks_name } {
  upvar 1 $sinks_name sinks
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regroup_is_sink $iterm] } {
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $above]
      continue
    }
    set out [regroup_output_net $inst]
    if { $out eq "NULL" } {
      continue
    }
    set below $above
    set driver [regroup_driver_of $net]
    if { [string match delaybuf_* [$inst getName]] && ($driver eq "" || ![string match delaybuf_* [$driver getName]]) } {
      lappend below [$inst getName]
    }
    if { [regroup_is_branch_root $inst] } {
      lappend below [$inst getName]
    }
    regroup_collect_sinks $out $below sinks
  }
}

# Earliest and latest arrival with each key's sinks moved earlier by its shift
proc balance_span { groups shift } {
  set low 1e9
  set high -1e9
  dict for { above range } $groups {
    set offset 0.0
    foreach key $above {
      set offset [expr { $offset + [dict get $shift $key] }]
    }
    lassign $range group_low group_high
    set low [expr { min($low, $group_low - $offset) }]
    set high [expr { max($high, $group_high - $offset) }]
  }
  return [list $low $high]
}

proc balance_delay_chains { mux_name } {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  if { $mux eq "NULL" } {
    utl::warn FLW 993 "Clock mux $mux_name not found, delay chains left as built"
    return
  }

  # Chains by their first buffer, and the branch roots
  set chains [dict create]
  set roots {}
  set delay_master [[ord::get_db] findMaster sg13g2_buf_16]
  foreach inst [$block getInsts] {
    if { [regroup_is_branch_root $inst] } {
      lappend roots $inst
    }
    if { ![string match delaybuf_* [$inst getName]] } {
      continue
    }
    set delay_master [$inst getMaster]
    set driver [regroup_driver_of [regroup_input_net $inst]]
    if { $driver ne "" && [string match delaybuf_* [$driver getName]] } {
      continue
    }
    set chain [list $inst]
    set net [regroup_output_net $inst]
    while { 1 } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads [$iterm getInst]
        }
      }
      if { [llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]] } {
        break
      }
      lappend chain [lindex $loads 0]
      set net [regroup_output_net [lindex $loads 0]]
    }
    dict set chains [$inst getName] $chain
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sinks {}
  regroup_collect_sinks [regroup_output_net $mux] {} sinks

  set groups [dict create]
  foreach sink $sinks {
    lassign $sink pin above
    set arrival [sta::get_property [sta::find_pin $pin] arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    if { [dict exists $groups $above] } {
      lassign [dict get $groups $above] low high
      dict set groups $above [list [expr { min($low, $arrival) }] [expr { max($high, $arrival) }]]
    } else {
      dict set groups $above [list $arrival $arrival]
    }
  }

  # Buffer delays, and the delay that an added buffer is taken to give
  set delays [dict create]
  set inner {}
  dict for { head chain } $chains {
    set list {}
    foreach buffer $chain {
      set in [sta::get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise]
      set out [sta::get_property [sta::find_pin "[$buffer getName]/X"] arrival_max_rise]
      lappend list [expr { $out - $in }]
      if { $buffer ne [lindex $chain 0] } {
        lappend inner [expr { $out - $in }]
      }
    }
    dict set delays $head $list
  }
  set added_delay 0.1
  if { [llength $inner] > 0 } {
    set added_delay [lindex [lsort -real $inner] [expr { [llength $inner] / 2 }]]
  }

  set shift [dict create]
  set removed [dict create]
  set added [dict create]
  dict for { head chain } $chains {
    dict set shift $head 0.0
    dict set removed $head 0
  }
  foreach root $roots {
    dict set shift [$root getName] 0.0
    dict set added [$root getName] 0
  }
  lassign [balance_span $groups $shift] low high
  set start_low $low
  set start_high $high
  set start_spread [expr { $high - $low }]
  for { set step 0 } { $step < 64 } { incr step } {
    set best ""
    set best_span [list $low $high]
    dict for { head chain } $chains {
      set k [dict get $removed $head]
      if { $k >= [llength $chain] } {
        continue
      }
      set trial $shift
      dict set trial $head [expr { [dict get $shift $head] + [lindex [dict get $delays $head] $k] }]
      lassign [balance_span $groups $trial] trial_low trial_high
      if { $trial_high < [lindex $best_span 1] - 0.02 && $trial_high - $trial_low <= max($start_spread, $high - $low) } {
        set best [list remove $head]
        set best_span [list $trial_low $trial_high]
      }
    }
    if { $best eq "" } {
      foreach root $roots {
        set name [$root getName]
        set trial $shift
        dict set trial $name [expr { [dict get $shift $name] - $added_delay }]
        lassign [balance_span $groups $trial] trial_low trial_high
        set best_spread [expr { [lindex $best_span 1] - [lindex $best_span 0] }]
        if { $trial_high <= $high + 0.005 && $trial_high - $trial_low < $best_spread - 0.02 } {
          set best [list add $name]
          set best_span [list $trial_low $trial_high]
        }
      }
    }
    if { $best eq "" } {
      break
    }
    lassign $best move key
    if { $move eq "remove" } {
      set k [dict get $removed $key]
      dict set shift $key [expr { [dict get $shift $key] + [lindex [dict get $delays $key] $k] }]
      dict incr removed $key
    } else {
      dict set shift $key [expr { [dict get $shift $key] - $added_delay }]
      dict incr added $key
    }
    lassign $best_span low high
  }

  set total_removed 0
  set count 0
  dict for { head chain } $chains {
    set k [dict get $removed $head]
    incr count [llength $chain]
    incr total_removed $k
    foreach buffer [lrange $chain 0 [expr { $k - 1 }]] {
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
  set total_added 0
  foreach root $roots {
    set name [$root getName]
    lassign [$root getLocation] x y
    set root_pin [$root findITerm [expr { [string match *lgcp* [[$root getMaster] getName]] ? "CLK" : "A" }]]
    for { set k 0 } { $k < [dict get $added $name] } { incr k } {
      set feed [$root_pin getNet]
      set buffer [odb::dbInst_create $block $delay_master "${name}_balance_$k"]
      set net [odb::dbNet_create $block "${name}_balance_${k}_clock"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $root_pin disconnect
      $root_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr total_added
    }
  }
  utl::info FLW 997 [format "%s: %d of %d delay buffers in %d chains removed, %d added in front of gates, sinks %.3f to %.3f ns before, %.3f to %.3f ns predicted" \
    $mux_name $total_removed $count [dict size $chains] $total_added $start_low $start_high $low $high]
}
