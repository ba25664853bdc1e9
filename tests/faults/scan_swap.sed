# SWAPPED SCAN INPUTS
# Flop 500 of chain 2 and flop 500 of chain 3 trade their SCD nets, so each
# chain keeps its length of 1,004 and continues into the other one.
/^ *sg13g2_sdfrbpq_[12] \\u_equalizer\.word_fifo\[3\]\$_DFFE_PN0P_ /,/;/s/\.SCD(\\line_ram_read_data\[17\] )/.SCD(net10946)/
/^ *sg13g2_sdfrbpq_[12] \\u_scheduler\.record_line_cut\[0\]\$_DFFE_PP_ /,/;/s/\.SCD(net10946)/.SCD(\\line_ram_read_data[17] )/
