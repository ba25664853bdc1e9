# Functional patch on release 1.0's routed database. The cones of
# eco/cone_patch.py go in, the cells that nothing reads any more go out, the
# new flops join the clock tree and the scan chains, and only the new cells
# are placed, with every released cell locked. The changed nets are routed
# again from incremental global routing.
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ECO_START)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note { text } {
  puts $::report $text
  puts $text
}

proc microns { value } {
  return [format %.1f [expr { double($value) / $::dbu }]]
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc find_instance { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 930 "ECO: the database has no instance $name"
  }
  return $inst
}

# The output net of a released register's pin, made if the pin is open.
proc register_net { name pin } {
  set inst [find_instance $name]
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 931 "ECO: $name has no pin $pin"
  }
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create $::block "eco_sat_open_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
  }
  return [$iterm getNet]
}

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
set start_cells [dict size $released]
remove_fillers
global_route -start_incremental

# REGISTERS
# New registers become scan flops at once, as every flop of 1.0 did after
# synthesis. Reset and scan enable come from the nearest register of the
# same unit on the same net.
set new_flops {}
set touched [dict create]
set swept_roots {}
set nets [dict create]

proc patch_net { name } {
  if { ![dict exists $::nets $name] } {
    dict set ::nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::nets $name]
}

proc resolve { reference } {
  switch -- [lindex $reference 0] {
    net { return [patch_net [lindex $reference 1]] }
    register { return [register_net [lindex $reference 1] [lindex $reference 2]] }
    default { utl::error FLW 932 "ECO: leaf $reference is neither a net of the patch nor a register" }
  }
}

foreach entry $patch_registers {
  lassign $entry name kind master root clock_mates reset_mates
  if { $kind eq "new" } {
    if { [$block findInst $name] ne "NULL" } {
      utl::error FLW 933 "ECO: new register $name is already in the database"
    }
    regsub {^sg13g2_dfrbp} $master sg13g2_sdfrbp scan_master
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    lappend new_flops $inst
    regsub {\$_[A-Z0-9_]+_$} $name "" output_name
    [$inst findITerm Q] connect [odb::dbNet_create $block $output_name]
    dict set mates $name $reset_mates
  } else {
    set inst [find_instance $name]
    set data [$inst findITerm D]
    set old [$data getNet]
    $data disconnect
    if { $old ne "NULL" } {
      lappend swept_roots $old
    }
  }
}
foreach entry $patch_registers {
  lassign $entry name kind master root
  [[find_instance $name] findITerm D] connect [resolve $root]
}

# GATES
set new_gates {}
foreach entry $patch_gates {
  lassign $entry name master output net inputs
  set cell [$db findMaster $master]
  if { $cell eq "NULL" } {
    utl::error FLW 934 "ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lappend new_gates $inst
  [$inst findITerm $output] connect [patch_net $net]
  foreach input $inputs {
    lassign $input pin reference
    [$inst findITerm $pin] connect [resolve $reference]
  }
}
note "ECO patch: [llength $new_flops] new registers, [expr { [llength $patch_registers] - [llength $new_flops] }] changed registers, [llength $new_gates] gates"

# SWEEP
# Released cells whose outputs nothing reads any more are removed, with the
# antenna diodes on their nets. Flops, macros, clock cells and cells with no
# output stay.
set removed {}
set destroyed [dict create]
set work $swept_roots
while { [llength $work] > 0 } {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if { [dict exists $destroyed $net] } {
    continue
  }
  set readers {}
  set diodes {}
  foreach iterm [loads_of $net] {
    if { [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend diodes [$iterm getInst]
    } else {
      lappend readers $iterm
    }
  }
  if { [llength $readers] > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [driver_of $net]
  if { $driver ne "" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master getType] ne "CORE" || [string match clk* [$inst getName]] } {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
        incr outputs
      }
    }
    if { $outputs > 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend work [$iterm getNet]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName] "its output [$net getName] has no reader once the patch drives the changed registers"]
    odb::dbInst_destroy $inst
  }
  foreach diode $diodes {
    lappend removed [list [$diode getName] [[$diode getMaster] getName] "antenna diode on [$net getName], which is removed"]
    odb::dbInst_destroy $diode
  }
  # Empty nets go after incremental global routing, which crashed on a net
  # destroyed while it ran.
  if { [llength [$net getITerms]] == 0 } {
    dict set destroyed $net 1
    dict unset touched [$net getName]
  }
}
foreach item $removed {
  note "ECO removed: [lindex $item 0] ([lindex $item 1]), [lindex $item 2]"
}
note "ECO patch: [llength $removed] released cells removed"

# FIRST PLACES
# Each new cell starts at the mean of the placed cells that it connects to,
# over a few passes, so that gates between new gates settle too.
set new_cells [concat $new_flops $new_gates]
set position [dict create]
for { set pass 0 } { $pass < 6 } { incr pass } {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } || [[$iterm getMTerm] getName] in { CLK RESET_B SCE } } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { [dict exists $position [$neighbour getName]] } {
          lassign [dict get $position [$neighbour getName]] x y
        } elseif { [$neighbour isPlaced] } {
          lassign [center_of $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set position [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $new_cells {
  if { ![dict exists $position [$inst getName]] } {
    utl::error FLW 935 "ECO: new cell [$inst getName] connects to no placed cell"
  }
}

# RESET AND SCAN ENABLE
foreach inst $new_flops {
  set here [dict get $position [$inst getName]]
  set best ""
  foreach mate [dict get $mates [$inst getName]] {
    set other [find_instance $mate]
    set gap [distance $here [center_of $other]]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $other]
    }
  }
  set mate [lindex $best 1]
  foreach pin { RESET_B SCE } {
    [$inst findITerm $pin] connect [[$mate findITerm $pin] getNet]
  }
  note "ECO reset: [$inst getName] takes RESET_B and SCE from [$mate getName], [microns [lindex $best 0]] um away"
}

# CLOCK LEAVES
# The leaves of the clk_core register tree within reach of each new flop,
# with their loads against the kit's fanout limit of 8.
set fanout_limit 8
set reach [expr { 100 * $dbu }]
set leaves {}
foreach net [$block getNets] {
  if { ![string match clknet_leaf_*_core_clock_regs [$net getName]] } {
    continue
  }
  set driver [driver_of $net]
  lappend leaves [list $net [$driver getInst] [llength [loads_of $net]]]
}
set room [dict create]
foreach leaf $leaves {
  dict set room [[lindex $leaf 0] getName] [expr { $fanout_limit - [lindex $leaf 2] }]
}
set options [dict create]
foreach inst $new_flops {
  set here [dict get $position [$inst getName]]
  set near {}
  foreach leaf $leaves {
    lassign $leaf net buffer loads
    set gap [distance $here [center_of $buffer]]
    if { $gap <= $reach } {
      lappend near [list $gap $net $buffer $loads]
    }
  }
  set near [lsort -integer -index 0 $near]
  dict set options [$inst getName] $near
  foreach item $near {
    lassign $item gap net buffer loads
    note "ECO leaf: [$inst getName] reaches [$net getName] ([[$buffer getMaster] getName], [microns $gap] um), $loads of $fanout_limit loads"
  }
}

# Nearest leaf with room first; the flop with the fewest such leaves
# chooses first.
set clocked [dict create]
set waiting $new_flops
while { [llength $waiting] > 0 } {
  set choice ""
  foreach inst $waiting {
    set free {}
    foreach item [dict get $options [$inst getName]] {
      if { [dict get $room [[lindex $item 1] getName]] > 0 } {
        lappend free $item
      }
    }
    if { [llength $free] == 0 } {
      continue
    }
    if { $choice eq "" || [llength $free] < [lindex $choice 0] } {
      set choice [list [llength $free] $inst [lindex $free 0]]
    }
  }
  if { $choice eq "" } {
    break
  }
  lassign $choice count inst item
  set net [lindex $item 1]
  dict set clocked [$inst getName] $net
  dict incr room [$net getName] -1
  set waiting [lsearch -all -inline -not -exact $waiting $inst]
}

# LEAF SPLITS
# Flops left without a leaf go with the sinks of the nearest full leaf whose
# parent has room: one new buffer of the same cell beside it, and the sinks
# of both split in two by place.
set splits {}
while { [llength $waiting] > 0 } {
  set sum_x 0
  set sum_y 0
  foreach inst $waiting {
    lassign [dict get $position [$inst getName]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set middle [list [expr { $sum_x / [llength $waiting] }] [expr { $sum_y / [llength $waiting] }]]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net buffer loads
    if { [lsearch -exact $splits [$net getName]] >= 0 || $net in [dict values $clocked] } {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    if { [llength [loads_of $parent]] >= $fanout_limit } {
      continue
    }
    set gap [distance $middle [center_of $buffer]]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $net $buffer $parent]
    }
  }
  if { $best eq "" } {
    utl::error FLW 936 "ECO: no leaf can be split for [llength $waiting] new flops"
  }
  lassign $best gap net buffer parent
  lappend splits [$net getName]
  set index [llength $splits]
  set twin [odb::dbInst_create $block [$buffer getMaster] "clkbuf_eco_sat_$index"]
  set twin_net [odb::dbNet_create $block "clknet_eco_sat_$index"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $parent
  [$twin findITerm X] connect $twin_net
  lassign [center_of $buffer] x y
  dict set position [$twin getName] [list $x $y]
  lappend new_cells $twin

  # Sinks of the leaf and the waiting flops, up to two full leaves.
  set taken [lrange $waiting 0 [expr { 2 * $fanout_limit - [llength [loads_of $net]] - 1 }]]
  set sinks {}
  foreach iterm [loads_of $net] {
    lappend sinks [list [$iterm getInst] [center_of [$iterm getInst]] released]
  }
  foreach inst $taken {
    lappend sinks [list $inst [dict get $position [$inst getName]] new]
  }
  # Split along the wider side of the group.
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1 0]
    lappend ys [lindex $sink 1 1]
  }
  set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1 }]
  set ordered [lsort -integer -index [list 1 $axis] $sinks]
  set half [expr { ([llength $ordered] + 1) / 2 }]
  # The buffer that stays keeps the half on its own side.
  set own [lindex [center_of $buffer] $axis]
  set low [lrange $ordered 0 [expr { $half - 1 }]]
  set high [lrange $ordered $half end]
  set low_mean 0
  foreach sink $low {
    set low_mean [expr { $low_mean + [lindex $sink 1 $axis] }]
  }
  set low_mean [expr { $low_mean / [llength $low] }]
  set high_mean 0
  foreach sink $high {
    set high_mean [expr { $high_mean + [lindex $sink 1 $axis] }]
  }
  set high_mean [expr { $high_mean / [llength $high] }]
  if { abs($own - $low_mean) <= abs($own - $high_mean) } {
    set stay $low
    set go $high
    set go_mean $high_mean
  } else {
    set stay $high
    set go $low
    set go_mean $low_mean
  }
  foreach sink $go {
    lassign $sink inst where kind
    if { $kind eq "released" } {
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin eq "NULL" } {
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] eq $net } {
            set clock_pin $iterm
          }
        }
      }
      $clock_pin disconnect
      $clock_pin connect $twin_net
      note "ECO split: released sink [$inst getName] moves from [$net getName] to [$twin_net getName]"
    } else {
      dict set clocked [$inst getName] $twin_net
    }
  }
  foreach sink $stay {
    lassign $sink inst where kind
    if { $kind eq "new" } {
      dict set clocked [$inst getName] $net
    }
  }
  # The new buffer sits at the middle of its sinks' side.
  set xy [center_of $buffer]
  lset xy $axis [expr { ($own + $go_mean) / 2 }]
  dict set position [$twin getName] $xy
  note "ECO split: [$net getName] of [$buffer getName] splits with new [$twin getName] ([[$buffer getMaster] getName]) on [$parent getName]: [llength $stay] and [llength $go] sinks"
  set waiting [lrange $waiting [llength $taken] end]
}
foreach inst $new_flops {
  set net [dict get $clocked [$inst getName]]
  [$inst findITerm CLK] connect $net
  # The flop starts between its logic and its leaf buffer.
  set buffer [[driver_of $net] getInst]
  set leaf_xy [expr { [dict exists $position [$buffer getName]] ? [dict get $position [$buffer getName]] : [center_of $buffer] }]
  lassign [dict get $position [$inst getName]] x y
  dict set position [$inst getName] [list [expr { ($x + [lindex $leaf_xy 0]) / 2 }] [expr { ($y + [lindex $leaf_xy 1]) / 2 }]]
  note "ECO clock: [$inst getName] on [$net getName], [expr { [llength [loads_of $net]] }] of $fanout_limit loads"
}

# FANOUT
# A released net that feeds several patch gates feeds them through one new
# buffer, so that its own paths gain a single pin, and no patch net drives
# more than the kit's fanout limit of 8: larger groups are split by place
# behind sg13g2_buf_4 cells. The copied gate_data mux reads result_head on
# 32 gates, which at X1 cost 2 ns at the slow corner in the first trial.
set buffer_master [$db findMaster sg13g2_buf_4]
set buffer_count 0
proc place_of { iterm } {
  set inst [$iterm getInst]
  if { [dict exists $::position [$inst getName]] } {
    return [dict get $::position [$inst getName]]
  }
  return [center_of $inst]
}

proc buffer_loads { net loads } {
  set inst [odb::dbInst_create $::block $::buffer_master "eco_sat_fanout_$::buffer_count"]
  set output [odb::dbNet_create $::block "eco_sat_fanout_net_$::buffer_count"]
  incr ::buffer_count
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [place_of $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    $iterm disconnect
    $iterm connect $output
  }
  dict set ::position [$inst getName] [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
  lappend ::new_cells $inst
  dict set ::touched [$net getName] $net
  return $output
}

proc split_fanout { net } {
  set loads [loads_of $net]
  if { [llength $loads] <= $::fanout_limit } {
    return
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [place_of $iterm] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1 }]
  set ordered [lsort -integer -index $axis $keyed]
  set groups [expr { ([llength $ordered] + $::fanout_limit - 1) / $::fanout_limit }]
  set size [expr { ([llength $ordered] + $groups - 1) / $groups }]
  for { set first 0 } { $first < [llength $ordered] } { incr first $size } {
    set group {}
    foreach item [lrange $ordered $first [expr { $first + $size - 1 }]] {
      lappend group [lindex $item 2]
    }
    buffer_loads $net $group
  }
  split_fanout $net
}

set fanout_limit 8
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set shared_nets [dict create]
foreach inst $new_cells {
  if { [string match clkbuf_eco_sat_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in { POWER GROUND CLOCK } || [[$iterm getMTerm] getName] in { CLK RESET_B SCE } } {
      continue
    }
    set driver [driver_of $net]
    if { $driver ne "" && ![dict exists $new_names [[$driver getInst] getName]] } {
      dict lappend shared_nets [$net getName] $iterm
    }
  }
}
# A released net at the fanout limit takes no new pin. The same signal is
# then tapped on the nearest net of its buffer tree (the register's output
# and every net behind plain buffers of it) that has room.
proc reader_count { net } {
  set count 0
  foreach iterm [loads_of $net] {
    if { ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc buffer_tree { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [loads_of [lindex $nets $index]] {
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && ![dict exists $::new_names [$inst getName]] } {
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" && [lsearch -exact $nets $output] < 0 } {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

dict for { name loads } $shared_nets {
  set net [$block findNet $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [place_of $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set middle [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
  # Readers of the net besides the patch's own.
  set pins_needed 1
  set best ""
  foreach candidate [buffer_tree $net] {
    set others [expr { [reader_count $candidate] - ($candidate eq $net ? [llength $loads] : 0) }]
    if { $others + $pins_needed > $fanout_limit || [llength [$candidate getBTerms]] > 0 } {
      continue
    }
    # RAM inputs allow 0.6 ns of slew, so their nets take no new load.
    set macro_load 0
    foreach iterm [loads_of $candidate] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set macro_load 1
      }
    }
    if { $macro_load } {
      continue
    }
    foreach iterm [$candidate getITerms] {
      if { [dict exists $new_names [[$iterm getInst] getName]] } {
        continue
      }
      set gap [distance $middle [center_of [$iterm getInst]]]
      if { $best eq "" || $gap < [lindex $best 0] } {
        set best [list $gap $candidate $iterm]
      }
    }
  }
  # With no room anywhere, the new buffer also takes over the released
  # reader nearest the patch, so that the net keeps its count.
  if { $best eq "" } {
    set closest ""
    foreach iterm [loads_of $net] {
      if { [dict exists $new_names [[$iterm getInst] getName]] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set gap [distance $middle [center_of [$iterm getInst]]]
      if { $closest eq "" || $gap < [lindex $closest 0] } {
        set closest [list $gap $iterm]
      }
    }
    if { $closest eq "" } {
      utl::error FLW 947 "ECO: net $name has no released reader to share a buffer with"
    }
    set moved [lindex $closest 1]
    note "ECO fanout: $name has no room in its buffer tree, so a new buffer takes the patch's loads and [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    set output [buffer_loads $net [concat $loads [list $moved]]]
    dict set position [[[driver_of $output] getInst] getName] [center_of [$moved getInst]]
    split_fanout $output
    continue
  }
  lassign $best gap tap nearest
  if { $tap ne $net } {
    note "ECO fanout: the patch reads $name on [$tap getName] of its buffer tree, which has room"
  }
  if { [llength $loads] > 1 } {
    set output [buffer_loads $tap $loads]
    # The buffer sits beside the nearest released pin of the tapped net, so
    # that the released net gains a short stub.
    set driver [driver_of $output]
    dict set position [[$driver getInst] getName] [center_of [$nearest getInst]]
    split_fanout $output
  } elseif { $tap ne $net } {
    set iterm [lindex $loads 0]
    $iterm disconnect
    $iterm connect $tap
    dict set touched [$tap getName] $tap
  }
}
foreach inst $new_cells {
  if { [string match clkbuf_eco_sat_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      split_fanout [$iterm getNet]
    }
  }
}
note "ECO fanout: $buffer_count buffers for shared and wide nets of the patch"

# PLACEMENT
# Only new cells move: every released cell is locked while they are
# legalized.
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {400 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [center_of $inst] placed_x placed_y
  set moved [expr { max($moved, [distance [list $x $y] [list $placed_x $placed_y]]) }]
}
note "ECO placement: [llength $new_cells] new cells legalized, at most [microns $moved] um from their first places"

# SIZING
# Patch gates come from synthesis at X1 and take no repair in the flow, so
# each one on a path with less than the setup margin at the slow corner, as
# placement estimates it, takes the next larger drive of its own function,
# in up to four rounds. Released cells keep their masters.
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layer_rc.tcl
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
set setup_margin 0.3
set resized_new [dict create]
# Only the paths into the new and changed registers are the patch's; released
# paths read worse at placement than they are routed.
set patch_ends {}
foreach entry $patch_registers {
  set end [sta::find_pin "[string map {\\ {}} [lindex $entry 0]]/D"]
  if { $end eq "NULL" } {
    utl::error FLW 939 "ECO: the timer has no pin D on [lindex $entry 0]"
  }
  lappend patch_ends $end
}
for { set sizing_round 0 } { $sizing_round < 4 } { incr sizing_round } {
  estimate_parasitics -placement
  set paths [find_timing_paths -path_delay max -to $patch_ends -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
  set worst [expr { [llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "none" }]
  set drivers {}
  foreach path $paths {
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
  set changed 0
  foreach inst [lsort -unique $drivers] {
    if { [string match clk* [$inst getName]] || [dict exists $released [$inst getName]] || [[$inst getMaster] isSequential] || [dict exists $resized_new "$sizing_round [$inst getName]"] } {
      continue
    }
    set larger [larger_master [$inst getMaster]]
    if { $larger eq "" } {
      continue
    }
    $inst swapMaster $larger
    dict set resized_new "$sizing_round [$inst getName]" 1
    incr changed
  }
  note "ECO sizing round $sizing_round: worst setup slack $worst ns at placement, $changed patch gates take a larger drive"
  if { $changed == 0 } {
    break
  }
}
if { [dict size $resized_new] > 0 } {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement {400 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# SCAN
# The clk_core chains (2 to 7) are traced from scan_in through any link
# buffers. Each new flop goes into the link of its chain where it adds the
# least wire, two flops on chains 2 and 3 and three on chains 4 to 7, so
# that every core chain has the same length.
set chain_quota { 2 2 3 2 4 3 5 3 6 3 7 3 }
set link_cells { sg13g2_buf_* sg13g2_dlygate* }
proc scan_sinks { net } {
  set found {}
  set seen [dict create]
  set work [list $net]
  while { [llength $work] > 0 } {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    if { [dict exists $seen [$current getId]] } {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found $iterm
      } else {
        foreach pattern $::link_cells {
          if { [string match $pattern $master] } {
            set output [$inst findITerm X]
            if { $output ne "NULL" && [$output getNet] ne "NULL" } {
              lappend work [$output getNet]
            }
          }
        }
      }
    }
  }
  return $found
}
set links [dict create]
set lengths [dict create]
foreach { chain quota } $chain_quota {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set chain_links {}
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] == 0 } {
      break
    }
    if { [llength $sinks] > 1 } {
      utl::error FLW 937 "ECO: chain $chain forks after $length flops"
    }
    set sink [lindex $sinks 0]
    set flop [$sink getInst]
    incr length
    if { $length > 1 } {
      lappend chain_links [list [$sink getNet] $sink]
    }
    set net [[$flop findITerm Q] getNet]
  }
  dict set links $chain $chain_links
  dict set lengths $chain $length
  note "ECO scan: chain $chain holds $length flops before the patch"
}

proc link_cost { flop link } {
  lassign $link net sink
  set from [center_of [[driver_of $net] getInst]]
  set to [center_of [$sink getInst]]
  set here [center_of $flop]
  return [expr { [distance $from $here] + [distance $here $to] - [distance $from $to] }]
}
set candidates {}
foreach inst $new_flops {
  foreach { chain quota } $chain_quota {
    # Links from or into a synchronizer stage are left alone, so that no
    # stage gains a load.
    set index 0
    foreach link [dict get $links $chain] {
      lassign $link net sink
      set ends [list [[[driver_of $net] getInst] getName] [[$sink getInst] getName]]
      if { ![regexp {\.stage\\?\[} $ends] } {
        lappend candidates [list [link_cost $inst $link] [$inst getName] $chain $index]
      }
      incr index
    }
  }
}
set quota_left [dict create {*}$chain_quota]
set placed_in [dict create]
set used [dict create]
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate cost name chain index
  if { [dict exists $placed_in $name] || [dict get $quota_left $chain] == 0 || [dict exists $used "$chain $index"] } {
    continue
  }
  dict set placed_in $name [list $chain $index $cost]
  dict incr quota_left $chain -1
  dict set used "$chain $index" 1
}
foreach inst $new_flops {
  lassign [dict get $placed_in [$inst getName]] chain index cost
  lassign [lindex [dict get $links $chain] $index] net sink
  set previous [[driver_of $net] getInst]
  [$inst findITerm SCD] connect $net
  $sink disconnect
  $sink connect [[$inst findITerm Q] getNet]
  note "ECO scan: [$inst getName] joins chain $chain between [$previous getName] and [[$sink getInst] getName], [microns $cost] um more wire"
}
foreach { chain quota } $chain_quota {
  note "ECO scan: chain $chain holds [expr { [dict get $lengths $chain] + $quota }] flops after the patch"
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst $new_flops {
  lassign [dict get $placed_in [$inst getName]] chain index cost
  lassign [lindex [dict get $links $chain] $index] net sink
  dict set touched [$net getName] $net
}
foreach entry $patch_registers {
  set net [[[find_instance [lindex $entry 0]] findITerm D] getNet]
  dict set touched [$net getName] $net
}
foreach split $splits {
  set net [$block findNet $split]
  dict set touched $split $net
}
dict for { name net } $touched {
  if { [dict exists $destroyed $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
note "ECO routing: [dict size $touched] nets lose their wires"
global_route -end_incremental
foreach net [dict keys $destroyed] {
  odb::dbNet_destroy $net
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
if { [check_antennas] } {
  utl::warn FLW 938 "ECO: antenna faults remain after three rounds of repair"
}
filler_placement $::env(FILL_CELLS)
global_connect
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] && ![string match FILLER* [$inst getName]] } {
    incr added
  }
}
note "ECO patch: $start_cells cells at the start, $added added, [llength $removed] removed"
close $report
write_db $::env(ECO_OUTPUT)
