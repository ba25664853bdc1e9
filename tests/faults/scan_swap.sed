# SWAPPED SCAN INPUTS
# Flop 500 of chain 2 and flop 500 of chain 3 trade their SCD nets, so each
# chain keeps its length of 1,025 and continues into the other one.
/^ *sg13g2_sdfrbpq_[12] \\u_line_ram2\.read_data\[30\]\$_DFF_P_ /,/;/s/\.SCD(\\line_ram_read_data\[19\] )/.SCD(net11020)/
/^ *sg13g2_sdfrbpq_[12] \\u_stream_decoder\.close_line\$_DFF_PN0_ /,/;/s/\.SCD(net11020)/.SCD(\\line_ram_read_data[19] )/
