# SWAPPED SCAN INPUTS
# Flop 500 of chain 2 and flop 500 of chain 3 trade their SCD nets, so each
# chain keeps its length of 1,025 and continues into the other one.
/^ *sg13g2_sdfrbpq_[12] \\u_line_ram3\.read_data\[33\]\$_DFF_P_ /,/;/s/\.SCD(\\line_ram_read_data\[19\] )/.SCD(\\phase0[0] )/
/^ *sg13g2_sdfrbpq_[12] \\u_config_regs\.reply_address\[6\]\$_DFFE_PP_ /,/;/s/\.SCD(\\phase0\[0\] )/.SCD(\\line_ram_read_data[19] )/
