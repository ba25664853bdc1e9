# GATE_VALID WITHOUT RESET
# The flop that drives gate_valid has its RESET_B tied high, so it holds the
# unknown power-up value through rst_mom_n.
/^ *sg13g2_dfrbpq_1 \\u_gate_port\.gate_valid\$_DFFE_PN0P_ /,/;/s/\.RESET_B(mom_reset_n)/.RESET_B(1'b1)/
