# CLOCK GATE FEED AND BALANCE
# Procedures for flow/cts_post.tcl. The clock gates that flow/cts_pre.tcl
# held out of the tree are fed from the end of the clk_core trunk, or from
# their mux output, through a sg13g2_buf_16 for each group of at most eight
# gates, and a second level where a group is spread out, so that every
# gate's clock comes early. Each gate whose flops then come before the
# middle of the ungated registers gets a chain of sg13g2_buf_2 in front of
# its clock pin. The chain is cut short of the middle, and a second pass
# adds what is still missing, because a chain buffer took 0.13 ns or more
# where 0.08 ns had been assumed and overshot (run trial-25).

proc feed_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc feed_arrival { pin_name } {
  set value [sta::get_property [sta::find_pin $pin_name] arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    utl::error FLW 903 "No clock arrival at $pin_name"
  }
  return $value
}

# Clock pin arrivals of the flops that a net reaches through buffers
proc feed_sink_arrivals { net } {
  set arrivals {}
  set nets [list $net]
  for { set k 0 } { $k < [llength $nets] } { incr k } {
    foreach iterm [[lindex $nets $k] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] && ![string match *lgcp* [$master getName]] } {
        lappend arrivals [feed_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif { [string match sg13g2_buf_* [$master getName]] } {
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $arrivals
}

# Groups of at most limit entries {pin x y} within span (dx + dy), split
# along the longer side
proc feed_groups { entries limit { span Inf } } {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $entries] == 1 || ([llength $entries] <= $limit && $dx + $dy <= $span) } {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr { $dx >= $dy ? 1 : 2 }] $entries]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [feed_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
    [feed_groups [lrange $sorted $half end] $limit $span]]
}

# sg13g2_buf_16 on source, driving the pins of a group of {pin x y} entries
# from their middle. Returns its output net.
proc feed_buffer { name source group } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    [lindex $entry 0] connect $net
    set sum_x [expr { $sum_x + [lindex $entry 1] }]
    set sum_y [expr { $sum_y + [lindex $entry 2] }]
  }
  if { [llength $group] > 0 } {
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
  }
  return $net
}

proc feed_clock_gates { gate_pins trunk_net_name } {
  set block [ord::get_db_block]

  # A gate left at the centroid of its flops drove the root of its own tree
  # up to 230 um away, and the sg13g2_slgcp_1 then took 0.41 ns from CLK to
  # GCLK against 0.17 ns beside its root. Each gate moves beside the loads of
  # its GCLK net, where the feed buffer's wire is driven instead.
  foreach { pin root } $gate_pins {
    set gate [$pin getInst]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr loads
      }
    }
    if { $loads > 0 } {
      $gate setLocation [expr { $sum_x / $loads }] [expr { $sum_y / $loads }]
      $gate setPlacementStatus PLACED
    }
  }

  set by_root [dict create]
  foreach { pin root } $gate_pins {
    lassign [[$pin getInst] getLocation] x y
    dict lappend by_root [$root getName] [list $pin [expr { round($x) }] [expr { round($y) }]]
  }
  set feeds 0
  set span [expr { 400 * [$block getDbUnitsPerMicron] }]
  dict for { root_name entries } $by_root {
    set source [$block findNet [expr { $root_name eq "core_clock" ? $trunk_net_name : $root_name }]]
    if { $source eq "NULL" } {
      utl::error FLW 934 "No net to feed the gates of $root_name from"
    }

    # A feed buffer of eight gates spread over 1,170 um left 0.54 ns of slew
    # at the farthest gate's clock pin. Such a group gets a second level of
    # feed buffers, one for the gates within each 400 um, placed halfway
    # between them and the first, so that neither wire is driven over its
    # whole length. More feed buffers on the trunk itself loaded it and put
    # the ungated registers 0.6 ns later.
    foreach group [feed_groups $entries 8] {
      set parts [feed_groups $group 8 $span]
      if { [llength $parts] == 1 } {
        feed_buffer gate_feed_$feeds $source $group
        incr feeds
        continue
      }
      set name gate_feed_$feeds
      set net [feed_buffer $name $source {}]
      set sum_x 0
      set sum_y 0
      set part_index 0
      foreach part $parts {
        lassign [[feed_driver [feed_buffer ${name}_$part_index $net $part]] getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr part_index
        incr feeds
      }
      set top [feed_driver $net]
      set top_x [expr { $sum_x / [llength $parts] }]
      set top_y [expr { $sum_y / [llength $parts] }]
      $top setLocation $top_x $top_y
      $top setPlacementStatus PLACED
      for { set k 0 } { $k < $part_index } { incr k } {
        set part_buffer [$block findInst ${name}_$k]
        lassign [$part_buffer getLocation] x y
        $part_buffer setLocation [expr { ($x + $top_x) / 2 }] [expr { ($y + $top_y) / 2 }]
      }
      incr feeds
    }
  }
  utl::info FLW 935 "[expr { [llength $gate_pins] / 2 }] clock gates fed by $feeds buffers"
}

# Chain of delay buffers in front of a pin
proc feed_chain { pin count prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  lassign [[$pin getInst] getLocation] x y
  for { set k 0 } { $k < $count } { incr k } {
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block $master "${prefix}_$k"]
    set net [odb::dbNet_create $block "${prefix}_${k}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc balance_clock_gates { step } {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  for { set pass 1 } { $pass <= 2 } { incr pass } {
    estimate_parasitics -placement
    foreach mux [$block getInsts] {
      if { ![string match *_clock_mux.u_mux [$mux getName]] } {
        continue
      }
      set root [[$mux findITerm X] getNet]
      set registers [feed_sink_arrivals $root]
      if { [llength $registers] == 0 } {
        utl::error FLW 904 "[$root getName] reaches no ungated register"
      }
      set low [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      set middle [expr { ($low + $high) / 2.0 }]

      # Gates reached from the mux through buffers
      set gates {}
      set nets [list $root]
      for { set k 0 } { $k < [llength $nets] } { incr k } {
        foreach iterm [[lindex $nets $k] getITerms] {
          set inst [$iterm getInst]
          if { ![$iterm isInputSignal] } {
            continue
          }
          if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
            lappend gates $inst
          } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
            set output [[$inst findITerm X] getNet]
            if { $output ne "NULL" } {
              lappend nets $output
            }
          }
        }
      }
      if { [llength $gates] == 0 } {
        continue
      }
      # Every gate is measured before any chain goes in. A chain changes the
      # feed net, whose wire the estimate then leaves out until the next
      # pass, and the gates measured after it read 0.3 to 0.4 ns early.
      set added 0
      set means {}
      set counts {}
      foreach gate $gates {
        set arrivals [feed_sink_arrivals [[$gate findITerm GCLK] getNet]]
        set mean [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
        lappend means $mean
        lappend counts [expr { int(floor(($middle - $mean) / $step)) }]
      }
      foreach gate $gates count $counts {
        if { $count > 0 } {
          feed_chain [$gate findITerm CLK] $count "[$gate getName]_balance_$pass"
          incr added $count
        }
      }
      utl::info FLW 909 [format "%s, pass %d: ungated registers %.3f to %.3f ns, gated groups %.3f to %.3f ns, %d gates, %d delay buffers added" \
        [$root getName] $pass $low $high [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
        [llength $gates] $added]
    }
  }
}
