# ECO round on the routed and filled database. Slew and capacitance misses,
# and setup misses at the end of long nets, are repaired by buffers, with
# only the changed nets routed again. repair_timing runs only on request
# (ECO_REPAIR=1), because it stopped twice on routed databases of this
# design (RSZ-0074 in incremental global routing, then a crash).
define_corners slow fast
foreach corner { slow fast } {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layer_rc.tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# MISSES
# The figures come from one session for each corner (flow/eco_check.tcl).
set setup $::env(ECO_SETUP)
set hold $::env(ECO_HOLD)
set electrical [expr { $::env(ECO_SLEW_MISSES) + $::env(ECO_CAP_MISSES) }]
utl::info FLW 960 [format "ECO: setup %.4f ns at slow, hold %.4f ns at fast, %d slew and capacitance misses" \
  $setup $hold $electrical]
set timing [expr { ($setup < 0.0 || $hold < 0.0) && $::env(ECO_REPAIR) == 1 }]

# SCAN DELAY
# The tree step gives the clk_smp mux's scan input a sg13g2_dlygate4sd2_1,
# chosen on placement estimates. Routed, the clk_smp registers then took
# scan_clk in shift at 1.747 to 2.007 ns, 0.18 ns before the earliest
# clk_core register (1.931 to 2.507 ns), while the clk_mom registers behind
# a sg13g2_dlygate4sd3_1 came at 1.992 to 2.057 ns (run full-17, slow
# corner). The cell takes the longer master on the routed database.
set block [ord::get_db_block]
set scan_delay [$block findInst u_smp_clock_mux.u_mux_scan_delay_0]
if { $scan_delay eq "NULL" } {
  utl::error FLW 936 "ECO: the clk_smp mux has no scan delay cell"
}
set scan_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set scan_delay_swap [expr { [$scan_delay getMaster] ne $scan_delay_master }]

# TREE BUFFERS WITHOUT LOADS
# The tree step's regrouping removes buffers that it empties at one level,
# but not a parent above them that had no other load. In run full-19 that
# left clkbuf_2_2_0_u_stream_decoder.hold_clock driving nothing, and its
# output net had no wire and no parasitics.
proc eco_unloaded_tree_buffers { block } {
  set unloaded {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set loads 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      incr loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          incr loads
        }
      }
    }
    if { $outputs > 0 && $loads == 0 } {
      lappend unloaded $inst
    }
  }
  return $unloaded
}
set unloaded [eco_unloaded_tree_buffers $block]

if { $electrical == 0 && $setup >= 0.0 && !$timing && !$scan_delay_swap && [llength $unloaded] == 0 } {
  utl::info FLW 961 "ECO: nothing to repair, the database keeps its cells and wires"
  write_db $::env(ECO_OUTPUT)
  return
}

# REPAIR
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if { $scan_delay_swap } {
  $scan_delay swapMaster $scan_delay_master
  utl::info FLW 937 "ECO: scan delay of the clk_smp mux now [$scan_delay_master getName]"
}

# Removing a buffer can leave its own driver without loads, so the search
# repeats. The nets that fed them are routed again.
set feeding [dict create]
set removed {}
while { [llength $unloaded] > 0 } {
  foreach inst $unloaded {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        dict unset feeding [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set feeding [$net getName] $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  set unloaded [eco_unloaded_tree_buffers $block]
}
utl::info FLW 932 "ECO: [llength $removed] tree buffers without loads removed: [join $removed { }]"

# DRIVERS ON MISSED PATHS
# Run full-4 missed setup by 0.229 ns through the flow's sg13g2_buf_1 fanout
# buffers at 0.4 to 1.1 ns slew and a sg13g2_nand3b_1 at 1.6 ns: weak cells
# on wires that stay where they are. Each combinational cell on a missed
# path whose output slews over ECO_RESIZE_SLEW ns at the slow corner takes
# the next larger drive of its own function (buffers at least _4), in up to
# three rounds. Its nets keep their wires; only its own pins are routed
# again. On full-4's routed database (1.15 times nominal RC) three rounds
# resized 38 cells and took the worst setup slack from -1.771 to -0.010 ns
# before any buffer was added.
proc eco_larger_master { master } {
  if { ![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> base size] } {
    return ""
  }
  set dont_use [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : "" }]
  foreach bigger { 2 4 8 16 } {
    if { $bigger <= $size || ([string match sg13g2_buf $base] && $bigger < 4) } {
      continue
    }
    set candidate [[ord::get_db] findMaster ${base}_$bigger]
    if { $candidate eq "NULL" } {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if { [string match $pattern ${base}_$bigger] } {
        set barred 1
      }
    }
    if { !$barred } {
      return $candidate
    }
  }
  return ""
}

if { $setup < 0.0 } {
  set resized [dict create]
  for { set round 0 } { $round < 3 } { incr round } {
    set before_round [dict size $resized]
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "output" } {
          continue
        }
        set slew [get_property $pin slew_max]
        if { $slew eq "" || $slew <= $::env(ECO_RESIZE_SLEW) } {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if { [dict exists $resized [$inst getName]] || [$master isSequential] || [string match clk* [$inst getName]] } {
          continue
        }
        set larger [eco_larger_master $master]
        if { $larger eq "" } {
          continue
        }
        $inst swapMaster $larger
        dict set resized [$inst getName] [$larger getName]
      }
    }
    # Paths that were hidden behind the worst ones come up in the next round.
    if { [dict size $resized] == $before_round } {
      break
    }
  }
  utl::info FLW 969 "ECO: [dict size $resized] drivers on missed paths resized"
}

# BUFFERS AT DRIVERS
# Nets that miss after routing are wires of 300 um to 1 mm, some round a
# RAM, driven by small gates. repair_design judges them by placement
# estimates and left them as they were in the first trial, so each missing
# net gets a strong buffer beside its driver, which then drives only that.
if { $electrical > 0 } {
  set missing [dict create]
  foreach corner { slow fast } {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set report [utl::redirectStringEnd]
    foreach line [split $report "\n"] {
      if { ![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name] } {
        continue
      }
      set pin [sta::find_pin $pin_name]
      if { $pin eq "NULL" } {
        utl::error FLW 980 "ECO: the check report names $pin_name, which is no pin"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set missing [$net getName] $net
    }
  }
  if { [dict size $missing] == 0 } {
    utl::error FLW 981 "ECO: $electrical misses counted, but the check report lists none"
  }
  # A net driven straight from an input port (scan_mode, which the port
  # buffering leaves out because it is held by case analysis) gets its
  # buffer beside the port pin.
  set index 0
  dict for { name net } $missing {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found x y
        set driver [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      if { $driver eq "" && [$bterm getIoType] eq "INPUT" } {
        set box [$bterm getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set driver $bterm
      }
    }
    if { $driver eq "" } {
      utl::error FLW 982 "ECO: net $name has no driver"
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_buffer_$index -net_name eco_net_$index
    incr index
  }
  utl::info FLW 983 "ECO: $index nets buffered beside their drivers"
}

# BUFFERS ON MISSED PATHS
# A setup miss whose last net runs 150 um or more from a small gate to its
# register gets the same buffer.
if { $setup < 0.0 } {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      continue
    }
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || [string match eco_net_* [$net getName]] } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lassign [$pin getAvgXY] found end_x end_y
    if { abs($x - $end_x) + abs($y - $end_y) < 150 * $dbu } {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_path_buffer_$count -net_name eco_path_net_$count
    incr count
  }
  utl::info FLW 984 "ECO: $count nets of missed paths buffered beside their drivers"
}
if { $timing } {
  repair_timing -setup_margin 0.0 -hold_margin 0.02
}

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked
# while they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 966 "ECO: [llength $changed] cells added or resized"

# ROUTING
# The changed cells' nets lose their wires, so that the detailed router
# routes them again from the new guides.
set touched $feeding
foreach inst $changed {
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
utl::info FLW 967 "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
if { [check_antennas] } {
  utl::warn FLW 968 "ECO: antenna faults remain after three rounds of repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)
utl::warn FLW 962 "ECO: the database changed, so the GDS must be streamed again from $::env(ECO_OUTPUT)"
