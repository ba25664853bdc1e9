read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# FASTER HOLD CELL
# hold9838 delays u_burst_ram.write_data_q[13] on its way to A_DIN[13], the
# worst typical hold path in func (0.133 ns). It adds 0.436 ns there, so a
# buf_1 in its place leaves the path about 0.3 ns short. The pins are named
# alike, so the SPEF still annotates the net.
set inst [$block findInst hold9838]
if { $inst eq "NULL" } {
  error "no instance hold9838 in $::env(INPUT_ODB)"
}
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

write_db $::env(OUTPUT_ODB)
