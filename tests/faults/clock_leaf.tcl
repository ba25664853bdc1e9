read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# SLOW LEAF CELL
# clkbuf_leaf_46_u_lms_solver.staging_clock drives the latest clk_core sink
# (u_lms_solver.seed_held[23], 2.395 ns at slow, 0.467 ns of skew against a
# limit of 0.6 ns, run full-20). The shortest delay cell in place of its
# buf_4 delays only that leaf, by 0.146 ns at slow, which is past the skew
# limit.
set inst [$block findInst clkbuf_leaf_46_u_lms_solver.staging_clock]
if { $inst eq "NULL" } {
  error "no instance clkbuf_leaf_46_u_lms_solver.staging_clock in $::env(INPUT_ODB)"
}
$inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]

write_db $::env(OUTPUT_ODB)
