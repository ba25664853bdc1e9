# Eight chains: chain 0 holds the clk_smp flops, chain 1 the clk_mom flops and
# chains 2 to 7 the clk_core flops, so no chain crosses between clock trees.
# Flops are ordered along a serpentine of horizontal bands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COARSE PLACEMENT
# With every pin fixed the flow skips this step's placement, so a quick one
# gives the flops their places for stitching.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# DOMAINS
proc scan_flops_of { clock } {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst findITerm SCD] ne "NULL" } {
      lappend flops $inst
    }
  }
  return $flops
}

proc serpentine { flops } {
  set band [expr { round(40.0 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    if { $row % 2 } {
      set x [expr { -$x }]
    }
    lappend keyed [list $row $x [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

set core_flops [serpentine [scan_flops_of clk_core]]
set core_chains [expr { $::env(SCAN_CHAINS) - 2 }]
set chains [list [serpentine [scan_flops_of clk_smp]] [serpentine [scan_flops_of clk_mom]]]
# Core chains differ in length by one flop at most.
set size [expr { [llength $core_flops] / $core_chains }]
set longer [expr { [llength $core_flops] % $core_chains }]
set first 0
for { set i 0 } { $i < $core_chains } { incr i } {
  set length [expr { $size + ($i < $longer) }]
  lappend chains [lrange $core_flops $first [expr { $first + $length - 1 }]]
  incr first $length
}

set total 0
foreach chain $chains {
  incr total [llength $chain]
}
set all_scan 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    incr all_scan
  }
}
if { $total != $all_scan } {
  utl::error FLW 920 "Chains hold $total of $all_scan scan flops: a flop is in no functional clock domain or in two."
}

# STITCHING
# A chain must not end on the first stage of a synchronizer, whose output
# would then also drive a port, so the last such flop trades places with the
# nearest plain flop before it.
set sync_stage {\.stage(\\?\[[0-9]+\\?\])?(\$|$)}
set chain_index 0
foreach chain $chains {
  set last [expr { [llength $chain] - 1 }]
  set plain $last
  while { $plain >= 0 && [regexp $sync_stage [[lindex $chain $plain] getName]] } {
    incr plain -1
  }
  if { $plain < 0 } {
    utl::error FLW 921 "Chain $chain_index holds only synchronizer stages."
  }
  set chain [concat [lreplace $chain $plain $plain] [list [lindex $chain $plain]]]

  set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  set link 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if { [$q getNet] eq "NULL" } {
      $q connect [odb::dbNet_create $block "scan_link_${chain_index}_$link"]
    }
    set previous [$q getNet]
    incr link
  }

  # The RTL ties each scan output low. The tie goes, and the port joins the last flop.
  set output [$block findBTerm "scan_out\[$chain_index\]"]
  set tied [$output getNet]
  $output connect $previous
  if { [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1 } {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  utl::info FLW 922 "Scan chain $chain_index: [llength $chain] flops, ends on [[lindex $chain end] getName]."
  incr chain_index
}
