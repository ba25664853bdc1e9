read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# FASTER HOLD CELL
# hold9941 delays u_tap_ram.write_data_q[48] on its way to A_DIN[48], the
# worst typical hold path in func (0.090 ns, run full-18). It adds 0.38 ns
# there, so a buf_1 in its place leaves the path about 0.3 ns short. The pins
# are named alike, so the SPEF still annotates the net.
set inst [$block findInst hold9941]
if { $inst eq "NULL" } {
  error "no instance hold9941 in $::env(INPUT_ODB)"
}
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

write_db $::env(OUTPUT_ODB)
