set database $::env(ODB)
set saif $::env(SAIF)
set spef [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
set scope [expr { [info exists ::env(SCOPE)] ? $::env(SCOPE) : "power_top/bench/dut" }]
set output [expr { [info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "[file rootname $saif]_power.txt" }]
foreach file [concat $database $saif $spef] {
  if { ![file exists $file] } {
    error "$file does not exist"
  }
}
if { [file size $saif] == 0 } {
  error "$saif is empty"
}
set start [clock seconds]
source [file dirname [info script]]/clock_tree.tcl

# LIBRARIES
# Without TYP_LIB_FILES the kit's typical views are read: the standard cells
# and the RAM views that flow/libraries.mk names.
if { [info exists ::env(TYP_LIB_FILES)] } {
  set lib_files $::env(TYP_LIB_FILES)
} else {
  set lib_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach macro { RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist } {
    lappend lib_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  }
}
foreach lib $lib_files {
  if { ![string match *typ* [file tail $lib]] } {
    error "$lib is not a typical-corner view"
  }
  read_liberty $lib
}
set gate_cells [clock_gate_cells $lib_files]
if { [llength $gate_cells] == 0 } {
  error "no clock gate cell in [join $lib_files {, }]"
}
read_db $database

set block [ord::get_db_block]
set physical 0
set insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type in { CORE_SPACER CORE_WELLTAP } || [string match ENDCAP* $type] } {
    incr physical
    continue
  }
  if { [sta::find_liberty_cell [$master getName]] eq "NULL" } {
    error "[$master getName] ([$inst getName]) has no typical Liberty view"
  }
  lappend insts $inst
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/func.sdc
set_propagated_clock [all_clocks]
# A driver without a net, such as a dummy clock load, carries no parasitics
# and is left out of the SPEF check.
if { $spef ne "" } {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set counted 0
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line] } {
      incr counted
    } elseif { [regexp {^\s+(\S+)$} $line -> pin_name] } {
      set pin [sta::find_pin $pin_name]
      if { $pin eq "NULL" } {
        error "annotation report names $pin_name, which is no pin"
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin eq "NULL" || [$db_pin getNet] ne "NULL" } {
        lappend unannotated $pin_name
      }
    } elseif { [string trim $line] ne "" } {
      error "could not read this line of the annotation report: $line"
    }
  }
  if { $counted != 2 } {
    error "could not read the parasitic annotation report:\n$annotation"
  }
  if { [llength $unannotated] > 0 } {
    error "$spef leaves [llength $unannotated] connected drivers without full parasitics, such as [lindex $unannotated 0]"
  }
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with the platform's setRC.tcl (no SPEF given)"
}

puts "design and parasitics read at [expr { [clock seconds] - $start }] s"

# ACTIVITY
# Pins that the SAIF misses would fall back to the default activity, which
# is no workload at all, so fewer than 95% annotated stops the script.
utl::redirectStringBegin
read_saif -scope $scope $saif
report_activity_annotation
set activity [utl::redirectStringEnd]
set saif_pins ""
set unannotated_pins ""
foreach line [split $activity "\n"] {
  if { [regexp {^Annotated (\d+) pin activities\.$} $line -> count] } {
    if { $count == 0 } {
      set saif_pins 0
    }
  } elseif { [regexp {^saif\s+(\d+)$} $line -> count] } {
    set saif_pins $count
  } elseif { [regexp {^unannotated\s+(\d+)$} $line -> count] } {
    set unannotated_pins $count
  } elseif { [regexp {^[a-z ]+\s+\d+$} $line] } {
    error "$saif: activity from a source other than the SAIF: $line"
  } elseif { [string trim $line] ne "" } {
    error "could not read this line of the activity annotation: $line"
  }
}
if { $saif_pins eq "" || $unannotated_pins eq "" } {
  error "could not read the activity annotation of $saif:\n$activity"
}
set annotated_share [expr { 100.0 * $saif_pins / max(1, $saif_pins + $unannotated_pins) }]
if { $annotated_share < 95.0 } {
  error [format "%s annotates %d pins, %.1f%% of %d (at least 95%% needed), with scope %s" $saif $saif_pins \
    $annotated_share [expr { $saif_pins + $unannotated_pins }] $scope]
}

puts "activity read at [expr { [clock seconds] - $start }] s"

# CLOCK NETWORK
# A clock pin is a register or RAM clock pin. Walking back from them, a
# buffer or inverter is a clock buffer, a Liberty clock gate a clock gate and
# a two-input mux a clock mux (its select is not followed). Any other driver
# of a clock net stops the script. The tree builder's dummy loads, buffers or
# inverters on a clock net with an open output, count as clock buffers.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
set kind_of [dict create]
set roots {}
set pending {}
dict for {pin_name pin} $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend pending [$iterm getNet]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    dict set kind_of [$inst getName] RAMs
  } else {
    dict set kind_of [$inst getName] flops
  }
}
set visited [dict create]
for { set index 0 } { $index < [llength $pending] } { incr index } {
  set net [lindex $pending $index]
  if { [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell_name [[$inst getMaster] getName]
    set cell [sta::find_liberty_cell $cell_name]
    if { [$cell is_buffer] || [$cell is_inverter] } {
      dict set kind_of [$inst getName] "clock buffers"
      set followed { A }
    } elseif { $cell_name in $gate_cells } {
      dict set kind_of [$inst getName] "clock gates"
      set followed { CLK }
    } elseif { [string match sg13g2_mux2_* $cell_name] } {
      dict set kind_of [$inst getName] "clock muxes"
      set followed { A0 A1 }
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($cell_name), which is not a clock tree cell"
    }
    foreach input [$inst getITerms] {
      if { [[$input getMTerm] getName] in $followed && [$input getNet] ne "NULL" } {
        lappend pending [$input getNet]
      }
    }
  }
}
set roots [lsort -unique $roots]

foreach inst $insts {
  set name [$inst getName]
  if { [dict exists $kind_of $name] } {
    continue
  }
  set clock_input 0
  set connected_output 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $visited [[$iterm getNet] getName]] } {
      set clock_input 1
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set connected_output 1
    }
  }
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if { [is_antenna $inst] } {
    dict set kind_of $name "antenna diodes"
  } elseif { $clock_input && !$connected_output && ([$cell is_buffer] || [$cell is_inverter]) } {
    dict set kind_of $name "clock buffers"
  } elseif { [[$inst getMaster] isBlock] } {
    error "RAM $name has no clock pin among the registers"
  } else {
    set has_output 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set has_output 1
      }
    }
    if { !$has_output } {
      error "$name ([[$inst getMaster] getName]) has no output and is no antenna diode"
    }
    dict set kind_of $name combinational
  }
}

puts "cells classified at [expr { [clock seconds] - $start }] s"

# INSTANCE POWER
set scene [sta::parse_scene keys]
set power_of [dict create]
foreach inst $insts {
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if { $sta_inst eq "NULL" } {
    error "STA does not know instance $name"
  }
  set figures [sta::instance_power $sta_inst $scene]
  if { [llength $figures] != 4 } {
    error "instance_power gave '$figures' for $name"
  }
  foreach value $figures {
    if { ![string is double -strict $value] || abs($value) > 1.0 } {
      error "instance_power gave '$figures' for $name"
    }
  }
  dict set power_of $name $figures
}

set kinds { "clock buffers" "clock gates" "clock muxes" flops combinational RAMs "antenna diodes" }
foreach kind $kinds {
  dict set by_kind $kind { 0 0.0 0.0 0.0 0.0 }
}
dict for {name figures} $power_of {
  set kind [dict get $kind_of $name]
  lassign [dict get $by_kind $kind] count internal switching leakage total
  lassign $figures cell_internal cell_switching cell_leakage cell_total
  dict set by_kind $kind [list [incr count] [expr { $internal + $cell_internal }] \
    [expr { $switching + $cell_switching }] [expr { $leakage + $cell_leakage }] [expr { $total + $cell_total }]]
}

puts "instance power found at [expr { [clock seconds] - $start }] s"

# UNITS
# A register or RAM belongs to the unit that begins its name (u_*). A
# combinational cell, or a register with a flat name, is shared equally
# among the units whose registers, RAMs or clock gates its output cone
# reaches through combinational cells. Output ports count as unit "ports".
proc unit_of { name } {
  if { [regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit] } {
    return $unit
  }
  return ""
}

set units {}
dict for {name kind} $kind_of {
  if { $kind ni { combinational "antenna diodes" } && [unit_of $name] ne "" } {
    lappend units [unit_of $name]
  }
}
set units [lsort -unique [concat $units ports]]
set bit_of [dict create]
set index 0
foreach unit $units {
  dict set bit_of $unit [expr { 1 << $index }]
  incr index
}

set endpoint_mask [dict create]
set fanout_of [dict create]
foreach inst $insts {
  set name [$inst getName]
  set kind [dict get $kind_of $name]
  if { $kind ne "combinational" && !($kind eq "flops" && [unit_of $name] eq "") } {
    continue
  }
  set mask 0
  set cone_loads {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        set mask [expr { $mask | [dict get $bit_of ports] }]
      }
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set load_name [[$load getInst] getName]
      set load_kind [dict get $kind_of $load_name]
      if { $load_kind eq "combinational" } {
        lappend cone_loads $load_name
      } elseif { $load_kind ne "antenna diodes" && [unit_of $load_name] ne "" } {
        set mask [expr { $mask | [dict get $bit_of [unit_of $load_name]] }]
      }
    }
  }
  dict set endpoint_mask $name $mask
  dict set fanout_of $name [lsort -unique $cone_loads]
}

# Cones are resolved from the endpoints back, so a cell is done once all of
# its combinational loads are. Cells left over lie on a combinational loop.
set fanin_of [dict create]
set open_loads [dict create]
dict for {name loads} $fanout_of {
  dict set open_loads $name [llength $loads]
  foreach load $loads {
    dict lappend fanin_of $load $name
  }
}
set ready {}
dict for {name count} $open_loads {
  if { $count == 0 } {
    lappend ready $name
  }
}
set cone_mask [dict create]
for { set index 0 } { $index < [llength $ready] } { incr index } {
  set name [lindex $ready $index]
  set mask [dict get $endpoint_mask $name]
  foreach load [dict get $fanout_of $name] {
    set mask [expr { $mask | [dict get $cone_mask $load] }]
  }
  dict set cone_mask $name $mask
  if { [dict exists $fanin_of $name] } {
    foreach driver [dict get $fanin_of $name] {
      dict incr open_loads $driver -1
      if { [dict get $open_loads $driver] == 0 } {
        lappend ready $driver
      }
    }
  }
}
if { [dict size $cone_mask] != [dict size $fanout_of] } {
  dict for {name count} $open_loads {
    if { $count > 0 } {
      error "combinational loop through $name: its cone cannot be resolved"
    }
  }
}

foreach unit [linsert $units end "no load"] {
  dict set by_unit $unit { 0 0.0 0 0.0 0 0.0 0 0.0 }
}
proc add_to_unit { unit slot count power } {
  upvar by_unit by_unit
  set row [dict get $by_unit $unit]
  lset row $slot [expr { [lindex $row $slot] + $count }]
  lset row [expr { $slot + 1 }] [expr { [lindex $row [expr { $slot + 1 }]] + $power }]
  dict set by_unit $unit $row
}
set shared_power 0.0
dict for {name figures} $power_of {
  set kind [dict get $kind_of $name]
  set power [lindex $figures 3]
  set unit [unit_of $name]
  if { $kind in { "clock buffers" "clock muxes" "antenna diodes" } } {
    continue
  } elseif { $kind eq "RAMs" } {
    add_to_unit $unit 4 1 $power
  } elseif { $kind eq "clock gates" } {
    add_to_unit [expr { $unit eq "" ? "no load" : $unit }] 6 1 $power
  } elseif { $kind eq "flops" && $unit ne "" } {
    add_to_unit $unit 0 1 $power
  } else {
    set slot [expr { $kind eq "flops" ? 0 : 2 }]
    set mask [dict get $cone_mask $name]
    set reached {}
    foreach candidate $units {
      if { $mask & [dict get $bit_of $candidate] } {
        lappend reached $candidate
      }
    }
    if { [llength $reached] == 0 } {
      add_to_unit "no load" $slot 1 $power
      continue
    }
    if { [llength $reached] > 1 } {
      set shared_power [expr { $shared_power + $power }]
    }
    foreach candidate $reached {
      add_to_unit $candidate $slot [expr { 1.0 / [llength $reached] }] [expr { $power / [llength $reached] }]
    }
  }
}

puts "units resolved at [expr { [clock seconds] - $start }] s"

# CLOCK TREE BY LEVEL
# The functional clocks are walked first. A root without a clock (scan_clk)
# reaches their trees through the muxes, so it keeps only the stages that
# they do not hold.
set clock_roots {}
set other_roots {}
foreach root $roots {
  if { [sta::find_clock $root] ne "NULL" } {
    lappend clock_roots $root
  } else {
    lappend other_roots $root
  }
}
set tree_rows {}
set in_tree [dict create]
foreach root [concat $clock_roots $other_roots] {
  set clock_name $root
  if { $root in $other_roots } {
    set clock_name "$root (not in func.sdc)"
  }
  foreach stage [clock_tree_stages $root $clock_pins $gate_cells] {
    lassign $stage segment level name cell_name kind fanout net
    if { [dict exists $in_tree $name] } {
      continue
    }
    dict set in_tree $name 1
    lappend tree_rows [list $clock_name $segment $level $name $cell_name $kind $fanout $net]
  }
}
dict for {name kind} $kind_of {
  if { $kind in { "clock buffers" "clock gates" "clock muxes" } && ![dict exists $in_tree $name] } {
    error "$kind cell $name is not reached from any clock root ([join $roots {, }])"
  }
}

# LEAF BUFFERS
# A leaf buffer drives at least one register or RAM clock pin. Its load is
# the pin and wire capacitance of its output net, and its slew the largest
# rise slew at the clock pins that it drives.
set leaves {}
foreach row $tree_rows {
  lassign $row clock_name segment level name cell_name kind fanout net_name
  if { $kind ni { buffer inverter } } {
    continue
  }
  set net [$block findNet $net_name]
  set sinks 0
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $clock_pins $pin_name] } {
      incr sinks
      set pin_slew [get_property [dict get $clock_pins $pin_name] slew_max_rise]
      if { ![string is double -strict $pin_slew] } {
        error "no slew at $pin_name"
      }
      set slew [expr { max($slew, $pin_slew) }]
    }
  }
  if { $sinks == 0 } {
    continue
  }
  set sta_net [sta::find_net $net_name]
  if { $sta_net eq "NULL" } {
    error "STA does not know net $net_name"
  }
  set pin_cap [expr { [$sta_net pin_capacitance $scene max] * 1e15 }]
  set wire_cap [expr { [$sta_net wire_capacitance $scene max] * 1e15 }]
  lappend leaves [list $cell_name $fanout $sinks $pin_cap $wire_cap $slew $name $clock_name]
}

# REPORT
proc mw { watts } {
  return [format "%.3f" [expr { $watts * 1e3 }]]
}
set total_power 0.0
dict for {kind row} $by_kind {
  set total_power [expr { $total_power + [lindex $row 4] }]
}
set report [open $output w]
puts $report "database      $database"
puts $report "activity      $saif, scope $scope"
puts $report [format "annotated     %d of %d pins from the SAIF (%.1f%%)" $saif_pins [expr { $saif_pins + $unannotated_pins }] $annotated_share]
puts $report "corner        typical: [join [lmap lib $lib_files { file tail $lib }] {, }]"
puts $report "parasitics    $parasitics"
puts $report "constraints   constraints/func.sdc, clock tree built, propagated clocks"
puts $report "cells         [llength $insts] with power, $physical fillers left out"
puts $report ""

puts $report "POWER BY KIND"
puts $report [format "%-16s %7s %12s %12s %12s %10s %7s" kind cells "internal mW" "switching mW" "leakage mW" "total mW" share]
foreach kind $kinds {
  lassign [dict get $by_kind $kind] count internal switching leakage total
  puts $report [format "%-16s %7d %12s %12s %12s %10s %6.1f%%" $kind $count [mw $internal] [mw $switching] [mw $leakage] \
    [mw $total] [expr { 100.0 * $total / $total_power }]]
}
puts $report [format "%-16s %7d %12s %12s %12s %10s" total [llength $insts] "" "" "" [mw $total_power]]
puts $report ""
puts $report "clock buffers    buffers and inverters whose output reaches a register or RAM clock pin, and dummy loads"
puts $report "clock gates      Liberty clock gates ([join $gate_cells {, }]) on such a net"
puts $report "clock muxes      two-input muxes on such a net (select not followed)"
puts $report "flops            other cells with a register clock pin"
puts $report "RAMs             macros with a clock pin"
puts $report "combinational    every other cell with an output, tie and hold cells included"
puts $report ""

puts $report "POWER BY UNIT"
puts $report [format "%-20s %6s %9s %9s %9s %5s %8s %5s %8s %9s" unit flops "flops mW" "comb" "comb mW" RAMs "RAMs mW" gates "gates mW" "total mW"]
foreach unit [linsert $units end "no load"] {
  lassign [dict get $by_unit $unit] flops flop_power comb comb_power rams ram_power gates gate_power
  if { $flops == 0 && $comb == 0 && $rams == 0 && $gates == 0 } {
    continue
  }
  puts $report [format "%-20s %6.0f %9s %9.1f %9s %5d %8s %5d %8s %9s" $unit $flops [mw $flop_power] $comb [mw $comb_power] \
    $rams [mw $ram_power] $gates [mw $gate_power] [mw [expr { $flop_power + $comb_power + $ram_power + $gate_power }]]]
}
puts $report ""
puts $report "A register or RAM belongs to the unit that begins its name. A combinational"
puts $report "cell, or a register with a flat name, is split equally among the units whose"
puts $report "registers, RAMs or clock gates its output cone reaches through combinational"
puts $report "cells (output ports count as unit ports). [mw $shared_power] mW of it reaches more than one unit."
puts $report ""

puts $report "CLOCK TREE BY LEVEL"
puts $report [format "%-26s %-12s %6s %8s %8s %9s   %s" clock level cells "fanout" "max" "mW" "types"]
set levels [dict create]
set last_segment [dict create]
foreach row $tree_rows {
  lassign $row clock_name segment level name cell_name kind fanout net
  if { $kind eq "dummy load" } {
    set key [list $clock_name 1000 0 "dummy loads"]
  } else {
    set key [list $clock_name $segment $level [expr { $kind eq "clock mux" ? "mux" : $level }]]
    if { ![dict exists $last_segment $clock_name] || $segment > [dict get $last_segment $clock_name] } {
      dict set last_segment $clock_name $segment
    }
  }
  dict lappend levels $key [list $cell_name $fanout [lindex [dict get $power_of $name] 3]]
}
set ordered [lsort -command {apply {{a b} {
  foreach index { 0 1 2 } {
    set left [lindex $a $index]
    set right [lindex $b $index]
    set order [expr { $index == 0 ? [string compare $left $right] : ($left < $right ? -1 : ($left > $right ? 1 : 0)) }]
    if { $order != 0 } {
      return $order
    }
  }
  return 0
}}} [dict keys $levels]]
foreach key $ordered {
  lassign $key clock_name segment level label
  set members [dict get $levels $key]
  set types [dict create]
  set fanout_sum 0
  set fanout_max 0
  set power 0.0
  foreach member $members {
    lassign $member cell_name fanout cell_power
    dict incr types [string map {sg13g2_ ""} $cell_name]
    incr fanout_sum $fanout
    set fanout_max [expr { max($fanout_max, $fanout) }]
    set power [expr { $power + $cell_power }]
  }
  if { $label ni { mux "dummy loads" } && $segment < [dict get $last_segment $clock_name] } {
    set label "$level before mux"
  }
  set type_text [join [lmap {type count} [dict get $types] { string cat "$count $type" }] ", "]
  puts $report [format "%-26s %-12s %6d %8.1f %8d %9s   %s" $clock_name $label [llength $members] \
    [expr { double($fanout_sum) / [llength $members] }] $fanout_max [mw $power] $type_text]
}
puts $report ""
puts $report "Level 1 is the first buffer after the clock port or a clock mux. A clock"
puts $report "gate is a level of its own. Fanout counts load pins, antenna diodes left out."
puts $report "Dummy loads are buffers or inverters with an open output, added by the tree builder."
puts $report ""

puts $report "LEAF BUFFERS"
puts $report [format "%-14s %-8s %7s %9s %9s %9s %9s %9s %9s" cell loads buffers "pin fF" "wire fF" "total fF" "max fF" "slew ns" "max ns"]
set bands { {1 1} {2 4} {5 8} {9 16} {17 24} {25 32} {33 48} {49 100000} }
set by_band [dict create]
foreach leaf $leaves {
  lassign $leaf cell_name fanout sinks pin_cap wire_cap slew
  foreach band $bands {
    lassign $band low high
    if { $fanout >= $low && $fanout <= $high } {
      dict lappend by_band [list $cell_name $low $high] $leaf
    }
  }
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $by_band]]] {
  lassign $key cell_name low high
  set members [dict get $by_band $key]
  set pin_sum 0.0
  set wire_sum 0.0
  set total_max 0.0
  set slew_sum 0.0
  set slew_max 0.0
  foreach leaf $members {
    lassign $leaf cell fanout sinks pin_cap wire_cap slew
    set pin_sum [expr { $pin_sum + $pin_cap }]
    set wire_sum [expr { $wire_sum + $wire_cap }]
    set total_max [expr { max($total_max, $pin_cap + $wire_cap) }]
    set slew_sum [expr { $slew_sum + $slew }]
    set slew_max [expr { max($slew_max, $slew) }]
  }
  set count [llength $members]
  set band_text [expr { $high >= 100000 ? "${low}+" : ($low == $high ? $low : "$low-$high") }]
  puts $report [format "%-14s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.3f %9.3f" [string map {sg13g2_ ""} $cell_name] $band_text \
    $count [expr { $pin_sum / $count }] [expr { $wire_sum / $count }] [expr { ($pin_sum + $wire_sum) / $count }] \
    $total_max [expr { $slew_sum / $count }] $slew_max]
}
puts $report ""
puts $report "Loads are all load pins of the output net, capacitances are averages over"
puts $report "the buffers of a row, and the slew is the latest rise slew at a clock pin."
puts $report ""

puts $report "LEAF BUFFERS, EACH"
puts $report [format "%-36s %-14s %-10s %6s %6s %9s %9s %9s %9s" buffer cell clock loads clocks "pin fF" "wire fF" "slew ns" "mW"]
foreach leaf [lsort -index 6 $leaves] {
  lassign $leaf cell_name fanout sinks pin_cap wire_cap slew name clock_name
  puts $report [format "%-36s %-14s %-10s %6d %6d %9.1f %9.1f %9.3f %9s" $name [string map {sg13g2_ ""} $cell_name] \
    [lindex $clock_name 0] $fanout $sinks $pin_cap $wire_cap $slew [mw [lindex [dict get $power_of $name] 3]]]
}
close $report

# An instance list is written on request, for comparing runs.
if { [info exists ::env(INSTANCES)] } {
  set listing [open $::env(INSTANCES) w]
  puts $listing "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $insts {
    set name [$inst getName]
    puts $listing [join [concat $name [[$inst getMaster] getName] [list [dict get $kind_of $name]] \
      [dict get $power_of $name]] "\t"]
  }
  close $listing
}

puts [format "power %s mW at typical, %d cells, report %s, %d s" [mw $total_power] [llength $insts] $output \
  [expr { [clock seconds] - $start }]]
