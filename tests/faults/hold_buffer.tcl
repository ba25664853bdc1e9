read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# FASTER HOLD CELL
# hold10185 delays u_burst_ram.write_data_q[4] on its way to A_DIN[4], the
# worst typical hold path in func (0.161 ns, run full-20). It adds 0.43 ns
# there, so a buf_1 in its place leaves the path about 0.2 ns short. The pins
# are named alike, so the SPEF still annotates the net.
set inst [$block findInst hold10185]
if { $inst eq "NULL" } {
  error "no instance hold10185 in $::env(INPUT_ODB)"
}
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

write_db $::env(OUTPUT_ODB)
