# SCAN ENABLE TIED LOW
# Flop 500 of chain 4 keeps its SCD link but takes SCE low, so it loads its
# functional input in shift. The chain trace does not read SCE.
/^ *sg13g2_sdfrbpq_[12] \\u_equalizer\.sample\[406\]\$_DFF_PN0_ /,/;/s/\.SCE(net9406)/.SCE(1'b0)/
