# CLOCK LEAF REGROUPING
# Before the RAM clock pins join the tree, so that they join the regrouped
# branch of their address flops (flow/clock_regroup.tcl). Four levels above
# the leaves are regrouped. With two, a buffer of the solver staging tree
# three levels up drove 730 to 890 um of wire to the moved buffers below it,
# and the staging flops came last (2.78 ns).
source $::env(FLOW_DIR)/clock_regroup.tcl
regroup_clock_trees 4 6 8

# FLOPS ON BRANCH NETS
# The tree builder hangs a few flops straight on a level buffer (33 on the
# register tree of clk_core), and they were its earliest sinks, one leaf
# delay (0.17 ns) before the rest. They get leaf buffers of their own, at
# most eight flops to each.
set block [ord::get_db_block]
set leaf_masters [dict create sg13g2_buf_4 0]
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] } {
    dict incr leaf_masters [[$inst getMaster] getName]
  }
}
set leaf_master [[ord::get_db] findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]]
set hung 0
set leaf_count 0
foreach net [$block getNets] {
  set driver [regroup_driver_of $net]
  if { $driver eq "" || ![string match clkbuf_* [$driver getName]] || [string match clkbuf_leaf_* [$driver getName]] } {
    continue
  }
  set flops {}
  set others 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [regroup_is_sink $iterm] } {
      lassign [$iterm getAvgXY] found x y
      lappend flops [list $x $y $iterm]
    } elseif { [regroup_output_net [$iterm getInst]] ne "NULL" } {
      incr others
    }
  }
  if { [llength $flops] == 0 || $others == 0 } {
    continue
  }
  set flops [lsort -integer -index 0 $flops]
  for { set first 0 } { $first < [llength $flops] } { incr first 8 } {
    set members [lrange $flops $first [expr { $first + 7 }]]
    set name "[$driver getName]_leaf_[expr { $first / 8 }]"
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block "${name}_clock"]
    $leaf_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      $iterm disconnect
      $iterm connect $leaf_net
      incr hung
    }
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $leaf setPlacementStatus PLACED
    incr leaf_count
  }
}
utl::info FLW 973 "$hung flops on branch nets moved behind $leaf_count leaf buffers"

# TREE BUFFER SIZES
# The tree builder puts its characterization buffer, sg13g2_buf_16, on every
# level. Above the leaves a buffer drives at most eight leaf inputs or a few
# level buffers and their wire, which sg13g2_buf_8 drives for 0.02 to 0.05 ns
# more per level at about half the internal power. Delay buffers drive one
# input and take sg13g2_buf_8 too. A buffer that clocks registers itself
# becomes a leaf cell. The roots and the trunk keep sg13g2_buf_16.
set level_master [[ord::get_db] findMaster sg13g2_buf_8]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match delaybuf_* $name] && [$inst getMaster] ne $level_master } {
    $inst swapMaster $level_master
    incr resized
    continue
  }
  if { ![string match clkbuf_* $name] || [string match clkbuf_regs_0_* $name] } {
    continue
  }
  set net [regroup_output_net $inst]
  if { $net eq "NULL" } {
    continue
  }
  set master $level_master
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regroup_is_sink $iterm] } {
      set master $leaf_master
    }
  }
  if { [$inst getMaster] ne $master } {
    $inst swapMaster $master
    incr resized
  }
}
utl::info FLW 974 "$resized clock buffers resized to sg13g2_buf_8 above the leaves and [$leaf_master getName] at them"

# RAM CLOCK PINS
# Each RAM joins the leaf of its address flops, or a leaf beside it on the
# same feed net, so that the macro, the flops that drive it and those that
# capture it share one branch of the tree. Only where those leaves are full
# does the RAM get a clock buffer of its own on the feed net.
set block [ord::get_db_block]
foreach { pin old_net } $::ram_clock_pins {
  set ram [$pin getInst]

  # Register that drives the RAM's first address pin
  set leaf_net ""
  foreach iterm [$ram getITerms] {
    set net [$iterm getNet]
    if { $leaf_net ne "" || $net eq "NULL" || ![string match A_ADDR* [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach other [$net getITerms] {
      if { ![$other isOutputSignal] } {
        continue
      }
      set clock_pin [[$other getInst] findITerm CLK]
      if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
        set leaf_net [$clock_pin getNet]
        break
      }
    }
  }
  if { $leaf_net eq "" } {
    utl::error FLW 943 "No register drives an address pin of [$ram getName]"
  }
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  if { $leaf_buffer eq "" || [[$leaf_buffer getMaster] isSequential] } {
    utl::error FLW 944 "[$ram getName]: no leaf clock buffer on [$leaf_net getName]"
  }
  set feed_net ""
  foreach iterm [$leaf_buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set feed_net [$iterm getNet]
    }
  }

  # The RAM's own clock is never gated, so its branch must not pass a clock gate.
  set net $feed_net
  for { set hop 0 } { $hop < 32 && [llength [$net getBTerms]] == 0 } { incr hop } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || [string match *lgcp* [[$driver getMaster] getName]] } {
      utl::error FLW 946 "[$ram getName]: [$feed_net getName] is not an ungated branch of the tree"
    }
    if { [string match sg13g2_mux2* [[$driver getMaster] getName]] } {
      break
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }

  # A buffer on a full feed net made it nine loads, and the fanout split
  # below then put a level above the whole branch, which held the latest
  # clk_core sink (2.797 ns with sg13g2_buf_4 leaves).
  lassign [$pin getAvgXY] found pin_x pin_y
  set candidates [list [list -1 $leaf_net]]
  foreach iterm [$feed_net getITerms] {
    set sibling [$iterm getInst]
    if { ![$iterm isInputSignal] || $sibling eq $leaf_buffer || ![string match sg13g2_buf_* [[$sibling getMaster] getName]] } {
      continue
    }
    set net [regroup_output_net $sibling]
    if { $net eq "NULL" } {
      continue
    }
    lassign [regroup_location $sibling] x y
    lappend candidates [list [expr { abs($x - $pin_x) + abs($y - $pin_y) }] $net]
  }
  set joined ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [lindex $candidate 1]
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads < 8 } {
      set joined $net
      break
    }
  }
  if { $joined ne "" } {
    $pin connect $joined
    utl::info FLW 949 "[$ram getName]: clocked on [$joined getName] beside the leaf of its address flops"
    continue
  }

  set name "[$ram getName]_clock_buffer"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set ram_net [odb::dbNet_create $block "[$ram getName]_clock"]
  $ram_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $feed_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $ram_net
    }
  }
  $pin connect $ram_net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 945 "[$ram getName]: clocked from [$feed_net getName] beside [$leaf_buffer getName]"
}

# SHIFT CLOCK BALANCE
# In shift scan_clk reaches all three trees through their clock muxes. The
# clk_smp and clk_mom trees are far shallower than clk_core's, and in the
# first routed run their registers took scan_clk 1.3 ns before the mean at the
# slow corner, so their scan inputs got two delay cells each. With the
# regrouped tree and the shorter register branch (flow/clock_regroup.tcl) the
# clk_core sinks came 0.5 ns earlier in a trial of the tree step on the
# full-3 placement, and two cells then put the clk_smp and clk_mom registers
# 0.25 ns after the latest clk_core sink (placement parasitics, slow corner),
# where one cell (0.6 to 0.85 ns) puts them inside the clk_core range. The
# scan inputs now get one delay cell each. The sample FIFO's word gates hang
# on the clk_smp mux, and behind a sg13g2_dlygate4sd3_1 their flops took
# scan_clk at 2.66 to 2.76 ns, last of all, so clk_smp gets the shorter
# sg13g2_dlygate4sd2_1.
foreach { mux delay_cell } { u_smp_clock_mux.u_mux sg13g2_dlygate4sd2_1 u_mom_clock_mux.u_mux sg13g2_dlygate4sd3_1 } {
  set delay_master [[ord::get_db] findMaster $delay_cell]
  set inst [$block findInst $mux]
  if { $inst eq "NULL" } {
    utl::error FLW 947 "Clock mux $mux not found"
  }
  set scan_pin [$inst findITerm A1]
  set feed [$scan_pin getNet]
  lassign [$inst getLocation] x y
  foreach stage { 0 } {
    set delay [odb::dbInst_create $block $delay_master "${mux}_scan_delay_$stage"]
    set out [odb::dbNet_create $block "${mux}_scan_clock_$stage"]
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $out
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set feed $out
  }
  $scan_pin disconnect
  $scan_pin connect $feed
  utl::info FLW 948 "$mux: scan_clk through one $delay_cell"
}

# CLOCK FANOUT
# The tree builder can leave a level buffer with more loads than the kit's
# fanout limit of 8 (clkbuf_0_mom_clock drove 16 leaves in the trial of
# 5aa25a0). Its loads are split by position into groups of eight, each behind
# a buffer of the same cell beside the group.
foreach buffer [$block getInsts] {
  if { ![string match clkbuf_* [$buffer getName]] } {
    continue
  }
  set output ""
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $output eq "" || $output eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set group 0
  for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
    set members [lrange $loads $first [expr { $first + 7 }]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr { $sum_x + [lindex $member 0] }]
      set sum_y [expr { $sum_y + [lindex $member 1] }]
    }
    set name "[$buffer getName]_split_$group"
    set inst [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $output
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    $inst setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $inst setPlacementStatus PLACED
    incr group
  }
  utl::info FLW 952 "[$buffer getName]: [llength $loads] loads split over $group buffers"
}

# LEAF SIZES
# After the regrouping a few sg13g2_buf_4 leaves still drove up to 137 fF or
# 280 um of wire, 0.17 to 0.23 ns of slew at their clock pins at the slow
# corner. Each leaf with a clock pin over 0.15 ns there becomes a
# sg13g2_buf_8. Every slew is read before any leaf is swapped.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set heavy {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || [$inst getMaster] ne $leaf_master } {
    continue
  }
  set net [regroup_output_net $inst]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regroup_is_sink $iterm] } {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [sta::get_property $pin slew_max_rise] > 0.15 } {
        lappend heavy $inst
        break
      }
    }
  }
}
foreach inst $heavy {
  $inst swapMaster $level_master
}
utl::info FLW 951 "[llength $heavy] leaf buffers with a clock pin slew over 0.15 ns now [$level_master getName]"

# SCAN CLOCK INPUT
# Port buffering gave scan_clk a sg13g2_buf_2, which drives the wire to all
# three clock muxes: in run full-3 scan_clk reached the flops 0.37 ns later
# in shift than clk_core in func. It becomes a sg13g2_buf_16.
set scan_port [$block findBTerm scan_clk]
if { $scan_port eq "NULL" } {
  utl::error FLW 953 "No scan_clk port"
}
set scan_buffers 0
foreach iterm [[$scan_port getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    incr scan_buffers
  }
}
utl::info FLW 954 "scan_clk: $scan_buffers input buffers now sg13g2_buf_16"

# CORE CLOCK TRUNK
# The tree is built from the clk_core mux at the centroid of its sinks. The
# port's driver then drove the 546 um wire to the mux, and the mux drove both
# tree roots with a 0.44 ns input slew, 0.83 ns from the port to the roots at
# the slow corner. The mux goes back beside the pin, and two sg13g2_buf_16
# drive the trunk, one beside the mux and one halfway, 0.2 ns faster.
set mux [$block findInst u_core_clock_mux.u_mux]
set root_net [regroup_output_net $mux]
lassign [$mux getLocation] root_x root_y
set clock_port [$block findBTerm clk_core]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set mux_x [expr { [[$block getCoreArea] xMin] + 5 * [$block getDbUnitsPerMicron] }]
set mux_y [expr { $port_y - [[$mux getMaster] getHeight] / 2 }]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set feed $root_net
foreach stage { 1 0 } {
  set x [expr { round($mux_x + $stage * ($root_x - $mux_x) / 2.0) }]
  set y [expr { round($mux_y + $stage * ($root_y - $mux_y) / 2.0) }]
  set trunk [odb::dbInst_create $block $trunk_master "core_clock_trunk_$stage"]
  set net [odb::dbNet_create $block "core_clock_trunk_${stage}_clock"]
  $net setSigType CLOCK
  foreach iterm [$feed getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$trunk findITerm A] connect $feed
  [$trunk findITerm X] connect $net
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
}
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus PLACED

# The scan_clk input buffer drives the wire to the clk_smp and clk_mom muxes.
# The clk_core mux now sits beside the scan_clk pin and takes the port
# itself, or shift would reach the clk_core tree one buffer later than func.
set scan_pin [$mux findITerm A1]
$scan_pin disconnect
$scan_pin connect [$scan_port getNet]
utl::info FLW 972 "clk_core mux beside the pin, trunk of two buffers to the tree root, scan_clk from the port"

# DELAY CHAINS
# The chains are judged on legal positions of the moved and added buffers,
# since legalization moved cells by up to 120 um.
detailed_placement
balance_delay_chains u_core_clock_mux.u_mux

# CLOCK GATES
# Fed from the end of the trunk once the tree is built, then padded to the
# ungated registers with the chain step measured in run trial-26.
source $::env(FLOW_DIR)/gate_feed.tcl
feed_clock_gates $::gate_clock_pins core_clock_trunk_1_clock
detailed_placement
balance_clock_gates 0.13
detailed_placement
global_connect

# PROPAGATED CLOCKS
# Port delays follow the built tree, so the constraints are read again with
# the tree in place before timing repair.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
