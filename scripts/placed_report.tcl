# Placed timing at the slow corner with the functional constraints (ideal
# clocks, placement parasitics), the line RAMs' read capture and the density
# of the channel between the line RAM rows.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

proc worst_slack { paths } {
  set worst 1e9
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# CLOCKS
# Path objects last only until the next search, so each slack is read at once.
puts "\nclock      setup WNS   setup TNS   (slow)     hold WNS (fast)"
foreach clock { clk_core clk_smp clk_mom } {
  set setup [worst_slack [find_timing_paths -path_delay max -corner slow -group_path_count 1 -to [get_clocks $clock]]]
  set hold [worst_slack [find_timing_paths -path_delay min -corner fast -group_path_count 1 -to [get_clocks $clock]]]
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 -to [get_clocks $clock]] {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  puts [format "%-10s %9.3f %11.3f %18.3f" $clock $setup $tns $hold]
}

# WORST REGISTER PATHS
# Flop names lose their mapping suffix, so that the list reads as RTL registers.
proc register { pin } {
  regsub {\$.*$} [get_full_name $pin] {} name
  regsub {/[A-Z_0-9]+$} $name {} name
  return [string map {\\ {}} $name]
}
puts "\nslack      startpoint -> endpoint (slow, worst 40 endpoints)"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "%8.3f   %s -> %s" [get_property $path slack] [register [get_property $path startpoint]] \
    [register [get_property $path endpoint]]]
}
report_checks -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded -fields { fanout cap slew }

# LINE RAM READ CAPTURE
puts "\nline RAM     A_DOUT pins   worst slack   mean slack (slow)"
foreach macro [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] {
  set slacks {}
  foreach pin [get_pins [get_full_name $macro]/A_DOUT*] {
    lappend slacks [worst_slack [find_timing_paths -path_delay max -corner slow -through $pin]]
  }
  puts [format "%-20s %4d %12.3f %12.3f" [get_full_name $macro] [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [expr { [tcl::mathop::+ {*}$slacks] / [llength $slacks] }]]
}

# CHANNEL DENSITY
set block [ord::get_db_block]
set lower_top 0
set upper_bottom 1e12
set right 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set lower_top [expr { max($lower_top, [$box yMax]) }]
  } else {
    set upper_bottom [expr { min($upper_bottom, [$box yMin]) }]
  }
  set right [expr { max($right, [$box xMax]) }]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $lower_top && [$box yMax] <= $upper_bottom } {
    set row_area [expr { $row_area + double(min([$box xMax], $right) - [$box xMin]) * [$box dy] }]
  }
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $y > $lower_top && $y < $upper_bottom && $x < $right } {
    set cell_area [expr { $cell_area + double([$box getDX]) * [$box getDY] }]
    incr cells
  }
}
set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
puts [format "\nchannel: %d cells, %.0f um2 of %.0f um2 of rows, density %.1f%%" $cells \
  [expr { $cell_area / $dbu2 }] [expr { $row_area / $dbu2 }] [expr { 100.0 * $cell_area / $row_area }]]
