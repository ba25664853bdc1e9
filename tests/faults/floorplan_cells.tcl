read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]

# EXTRA CELLS
# 500 buffers of 45.36 um2 add 22,680 um2 to the 1,395,103 um2 of cells and
# macros at full-5's floorplan, which takes the L core of 2,696,304 um2 from
# 51.74% to 52.58%, out of 52% +/- 0.5.
for { set i 0 } { $i < 500 } { incr i } {
  odb::dbInst_create $block $master "extra_buffer_$i"
}

write_db $::env(OUTPUT_ODB)
