read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# WEAK LEAF BUFFER
# clkbuf_leaf_44_core_clock drives eight flops, among them the latest
# clk_core sink (u_lms_solver.fetch_epochs[0], 2.468 ns at slow against a
# limit of 2.7 ns, run full-18). A buf_1 in place of its buf_4 delays only
# that leaf.
set inst [$block findInst clkbuf_leaf_44_core_clock]
if { $inst eq "NULL" } {
  error "no instance clkbuf_leaf_44_core_clock in $::env(INPUT_ODB)"
}
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

write_db $::env(OUTPUT_ODB)
