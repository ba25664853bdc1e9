read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# LATE RAM CLOCK
# u_tap_ram's A_CLK, the latest RAM clock pin (2.305 ns at slow, run
# full-18), shares its leaf with six flops, so a delay cell goes in front of
# that pin alone. Only the RAM pin moves, by more than the 0.4 ns left to the
# insertion limit. The new net has no parasitics in the SPEF.
set ram [$block findInst u_tap_ram.u_macro]
if { $ram eq "NULL" } {
  error "no instance u_tap_ram.u_macro in $::env(INPUT_ODB)"
}
set pin [$ram findITerm A_CLK]
set feed [$pin getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] fault_ram_clock_delay]
set net [odb::dbNet_create $block fault_ram_clock]
$net setSigType CLOCK
[$delay findITerm A] connect $feed
[$delay findITerm X] connect $net
$pin disconnect
$pin connect $net
lassign [$ram getLocation] x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED

write_db $::env(OUTPUT_ODB)
