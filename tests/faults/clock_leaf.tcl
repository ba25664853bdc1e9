read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# WEAK LEAF BUFFER
# clkbuf_leaf_628_core_clock_regs drives eight flops, among them the latest
# clk_core sink (u_line_ram3.write_data_q[47], 2.599 ns at slow against a
# limit of 2.7 ns). A buf_1 in place of its buf_16 delays only that leaf.
set inst [$block findInst clkbuf_leaf_628_core_clock_regs]
if { $inst eq "NULL" } {
  error "no instance clkbuf_leaf_628_core_clock_regs in $::env(INPUT_ODB)"
}
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

write_db $::env(OUTPUT_ODB)
