read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# LATE RAM CLOCK
# The buf_16 in front of u_line_ram2's A_CLK, the latest RAM clock pin
# (2.590 ns at slow), becomes a delay cell. Only that pin moves, by far more
# than the 0.1 ns left to the insertion limit.
set inst [$block findInst u_line_ram2.u_macro_clock_buffer]
if { $inst eq "NULL" } {
  error "no instance u_line_ram2.u_macro_clock_buffer in $::env(INPUT_ODB)"
}
$inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

write_db $::env(OUTPUT_ODB)
