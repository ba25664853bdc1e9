# Every flop moves to the scan twin of the same drive. SCE joins scan_en now,
# and SCD stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  regsub {^sg13g2_dfrbp} [[$inst getMaster] getName] sg13g2_sdfrbp scan_name
  set scan_master [$db findMaster $scan_name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni { POWER GROUND } } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
utl::info FLW 910 "Replaced [llength $flops] flops with scan flops."
