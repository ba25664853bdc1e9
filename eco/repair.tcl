# Repair round on the patched and routed database, from the miss lists of
# eco/check.tcl (every corner and mode). Hold goes to delay cells inserted
# on the load pins. Slew, capacitance and fanout go to a larger cell in
# place where it fits, and to a buffer beside the driver otherwise. Every
# released cell stays locked while the new cells are legalized.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUND)
set report [open $::env(ECO_REPORT) w]

proc note { text } {
  puts $::report $text
  puts $text
}

# MISSES
set hold_need [dict create]
set setup_misses [dict create]
set setup_room [dict create]
set electrical [dict create]
set target $::env(ECO_HOLD_TARGET)
foreach list $::env(ECO_LISTS) {
  set channel [open $list]
  set summary ""
  foreach line [split [read $channel] "\n"] {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    switch -- [lindex $line 0] {
      hold {
        lassign $line kind pin slack setup
        set need [expr { $target - $slack }]
        if { ![dict exists $hold_need $pin] || [dict get $hold_need $pin] < $need } {
          dict set hold_need $pin $need
        }
        if { ![dict exists $setup_room $pin] || [dict get $setup_room $pin] > $setup } {
          dict set setup_room $pin $setup
        }
      }
      setup {
        dict set setup_misses [lindex $line 1] [lindex $line 2]
      }
      electrical {
        dict set electrical [lindex $line 1] 1
      }
      held - diodes - port_hold {
      }
      summary {
        set summary $line
      }
      default {
        utl::error FLW 940 "ECO: unread line in $list: $line"
      }
    }
  }
  close $channel
  if { $summary eq "" } {
    utl::error FLW 941 "ECO: $list has no summary line, so its check did not finish"
  }
}
note "ECO repair round $round: [dict size $hold_need] hold endpoints, [dict size $electrical] electrical misses"
if { [dict size $hold_need] == 0 && [dict size $electrical] == 0 && [dict size $setup_misses] == 0 } {
  note "ECO repair round $round: nothing to repair, the database keeps its cells and wires"
  close $report
  write_db $::env(ECO_OUTPUT)
  return
}

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set touched [dict create]
set resized {}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# HOLD
# The delays at the fast corner with a light load: sd1 about 0.08 ns, sd2
# 0.12 ns and sd3 0.24 ns. A pin whose need is larger gets sd3 now and the
# rest in the next round. The slow corner takes about twice the fast delay
# from the setup slack, and a pin that cannot spare it is listed.
set index [expr { $round * 1000 }]
dict for { pin need } $hold_need {
  if { $need <= 0.08 } {
    set cell sg13g2_dlygate4sd1_1
    set slow_cost 0.2
  } elseif { $need <= 0.12 } {
    set cell sg13g2_dlygate4sd2_1
    set slow_cost 0.3
  } else {
    set cell sg13g2_dlygate4sd3_1
    set slow_cost 0.6
  }
  set room [dict get $setup_room $pin]
  if { $room - $slow_cost < 0.3 } {
    note "ECO hold: $pin needs [format %.3f $need] ns but has only [format %.3f $room] ns of setup slack, and is left"
    continue
  }
  set sta_pin [sta::find_pin $pin]
  if { $sta_pin eq "NULL" } {
    utl::error FLW 942 "ECO: the hold list names $pin, which is no pin"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 948 "ECO: hold endpoint $pin is no cell pin"
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  dict set touched [$net getName] $net
  note "ECO hold: $cell eco_hold_$index on $pin, need [format %.3f $need] ns"
  incr index
}

# SETUP
# Each combinational cell on a missed path takes the next larger drive of
# its own function: a new cell in any case, a released one only where the
# larger cell fits in place. The slow corner is timed with its own SPEF.
proc larger_master { master } {
  if { ![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> base size] } {
    return ""
  }
  foreach bigger { 2 4 8 16 } {
    if { $bigger <= $size } {
      continue
    }
    set candidate [[ord::get_db] findMaster ${base}_$bigger]
    if { $candidate ne "NULL" } {
      return $candidate
    }
  }
  return ""
}

# A larger cell fits in place when its footprint, at the same origin,
# covers no other cell.
proc fits_in_place { inst master } {
  lassign [$inst getLocation] x y
  set x_high [expr { $x + [$master getWidth] }]
  set y_high [expr { $y + [$master getHeight] }]
  foreach other [$::block getInsts] {
    if { $other eq $inst || ![$other isPlaced] } {
      continue
    }
    set box [$other getBBox]
    if { [$box xMin] < $x_high && [$box xMax] > $x && [$box yMin] < $y_high && [$box yMax] > $y } {
      return 0
    }
  }
  set core [$::block getCoreArea]
  return [expr { $x_high <= [$core xMax] }]
}

if { [dict size $setup_misses] > 0 } {
  set_propagated_clock [all_clocks]
  read_spef $::env(ECO_SPEF_SLOW)
  set ends {}
  dict for { name slack } $setup_misses {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      utl::error FLW 946 "ECO: the setup list names $name, which is no pin"
    }
    lappend ends $pin
    note "ECO setup: miss of $slack ns at $name"
  }
  set drivers {}
  foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin ne "NULL" } {
        lappend drivers [$db_pin getInst]
      }
    }
  }
  foreach inst [lsort -unique $drivers] {
    set master [$inst getMaster]
    if { [$master isSequential] || [string match clk* [$inst getName]] } {
      continue
    }
    set larger [larger_master $master]
    if { $larger eq "" } {
      continue
    }
    if { ![dict exists $released [$inst getName]] } {
      $inst swapMaster $larger
      note "ECO setup: new cell [$inst getName] becomes [$larger getName]"
    } elseif { [fits_in_place $inst $larger] } {
      $inst swapMaster $larger
      lappend resized $inst
      note "ECO setup: released cell [$inst getName] becomes [$larger getName] in place"
    }
  }
}

# FANOUT OF PATCH LOADS
# A released net over the fanout limit because of patch loads gives them to
# the nearest net of the same buffer tree that has room, as the reset and
# scan enable of the new flops, which took their nearest neighbour's net.
source $::env(ECO_PATCH)
set patch_flops [dict create]
foreach entry $patch_registers {
  if { [lindex $entry 1] eq "new" } {
    dict set patch_flops [lindex $entry 0] 1
  }
}
proc is_patch_cell { inst } {
  set name [$inst getName]
  return [expr { [string match eco_* $name] || [string match clkbuf_eco_* $name] || [dict exists $::patch_flops $name] }]
}
proc readers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend found $iterm
    }
  }
  return $found
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
proc is_plain_buffer { inst } {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}
set fanout_limit 8
set electrical_left [dict create]
dict for { name value } $electrical {
  set db_pin [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$db_pin getNet]
  set patch_loads {}
  foreach iterm [readers $net] {
    if { [is_patch_cell [$iterm getInst]] } {
      lappend patch_loads $iterm
    }
  }
  if { [llength [readers $net]] <= $fanout_limit || [llength $patch_loads] == 0 } {
    dict set electrical_left $name 1
    continue
  }
  # The root of the tree: back through released plain buffers.
  set root $net
  while { 1 } {
    set driver [net_driver $root]
    if { $driver eq "" || ![is_plain_buffer [$driver getInst]] || [is_patch_cell [$driver getInst]] } {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set tree [list $root]
  for { set index 0 } { $index < [llength $tree] } { incr index } {
    foreach iterm [readers [lindex $tree $index]] {
      set inst [$iterm getInst]
      if { [is_plain_buffer $inst] && ![is_patch_cell $inst] } {
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" && [lsearch -exact $tree $output] < 0 } {
          lappend tree $output
        }
      }
    }
  }
  set excess [expr { [llength [readers $net]] - $fanout_limit }]
  foreach iterm [lrange $patch_loads 0 [expr { $excess - 1 }]] {
    set here [center_of [$iterm getInst]]
    set best ""
    foreach candidate $tree {
      if { $candidate eq $net || [llength [readers $candidate]] >= $fanout_limit || [llength [$candidate getBTerms]] > 0 } {
        continue
      }
      set driver [net_driver $candidate]
      if { $driver eq "" } {
        continue
      }
      lassign [center_of [$driver getInst]] x y
      set gap [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
      if { $best eq "" || $gap < [lindex $best 0] } {
        set best [list $gap $candidate]
      }
    }
    if { $best eq "" } {
      utl::error FLW 949 "ECO: no net of the tree of [$net getName] has room for [[$iterm getInst] getName]"
    }
    set target_net [lindex $best 1]
    $iterm disconnect
    $iterm connect $target_net
    dict set touched [$target_net getName] $target_net
    note "ECO fanout: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$net getName] to [$target_net getName], [format %.1f [expr { [lindex $best 0] / double($dbu) }]] um from its driver"
  }
  dict set touched [$net getName] $net
}
set electrical $electrical_left

# SLEW, CAPACITANCE AND FANOUT
set buffered 0
dict for { name value } $electrical {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    utl::error FLW 943 "ECO: the electrical list names $name, which is no pin"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    utl::error FLW 944 "ECO: net [$net getName] has no driving cell"
  }
  set inst [$driver getInst]
  set larger [larger_master [$inst getMaster]]
  if { $larger ne "" && ![dict exists $released [$inst getName]] } {
    $inst swapMaster $larger
    note "ECO electrical: new cell [$inst getName] becomes [$larger getName] for [$net getName]"
  } elseif { $larger ne "" && [fits_in_place $inst $larger] } {
    $inst swapMaster $larger
    lappend resized $inst
    note "ECO electrical: released cell [$inst getName] becomes [$larger getName] in place for [$net getName]"
  } else {
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_drive_${round}_$buffered -net_name eco_drive_net_${round}_$buffered
    note "ECO electrical: sg13g2_buf_8 eco_drive_${round}_$buffered beside [$inst getName] for [$net getName]"
    incr buffered
  }
  dict set touched [$net getName] $net
}

# LEGALIZATION
# New cells are told by name: instance ids of the removed fill are reused.
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] } {
    lappend new_cells $inst
  }
}
# insert_buffer leaves its cells FIRM at their given places, off the site
# grid, so they are handed to the legalizer as placed.
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
note "ECO repair round $round: [llength $new_cells] cells added, [llength $resized] released cells resized in place"

# ROUTING
foreach inst [concat $new_cells $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
note "ECO repair round $round: [dict size $touched] nets lose their wires"
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1]
detailed_route {*}$route_args
for { set antenna_round 0 } { $antenna_round < 3 && [check_antennas] } { incr antenna_round } {
  repair_antennas
  detailed_route {*}$route_args
}
if { [check_antennas] } {
  utl::warn FLW 945 "ECO: antenna faults remain after three rounds of repair"
}
filler_placement $::env(FILL_CELLS)
global_connect
close $report
write_db $::env(ECO_OUTPUT)
