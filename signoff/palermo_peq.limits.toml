kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_mom"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "gate_*"
modes = ["func"]
input_ns = [1.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
# The lane count is 1, the accepted value nearest the cell estimate, and one
# lane is rated for a PRF of 2 kHz. The workload runs at that rate's 500 us
# PRT, and a pulse's line must leave within one PRT of its first burst word:
# 60,000 cycles of clk_core.
[[goal]]
figure = "bench_pulse_cycles"
max = 60000

# OUTLINE
# The L at 52% starting utilization of the frozen netlist: a box of about
# 2,220 x 1,480 um with the DDC's notch in its upper right corner.
[[goal]]
figure = "die_area_um2"
max = 3300000
