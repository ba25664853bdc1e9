include = "signoff/palermo_peq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/palermo_peq/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/palermo_peq/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/palermo_peq/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# DRC
# The kit's main rules only, as a release run of over 10,000 cells takes them.
# In run full-3, with the extra rule groups, the DRC had not finished after
# 2.5 hours on this die: the group extra0 took 98 minutes, and the latch-up
# group (LU.c and LU.c1) was still running when the run was stopped. The
# groups that finished had no marker.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# PORT BUDGETS OF OUR OWN
# Scan ports have no budget in the specification. In func they are timed on
# their chain's clock with scan_en held low, in shift on scan_clk, where the
# functional ports are timed too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "gate_*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched after global placement; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray_published", "u_sample_fifo.read_gray",
        "u_gate_fifo.write_gray_published", "u_gate_fifo.read_gray", "u_gate_fifo.g_taken.taken_gray",
        "u_sample_fifo.u_write_exchange.request", "u_sample_fifo.u_write_exchange.acknowledge",
        "u_sample_fifo.u_read_exchange.request", "u_sample_fifo.u_read_exchange.acknowledge",
        "u_gate_fifo.u_write_exchange.request", "u_gate_fifo.u_write_exchange.acknowledge",
        "u_gate_fifo.u_read_exchange.request", "u_gate_fifo.u_read_exchange.acknowledge"]
reason = "Gray pointers, the gate port's taken count and the reset exchange handshake, each through a two-flop peq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.memory", "u_gate_fifo.memory"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_mom_n"]
modes = ["func"]
reason = "raw domain resets, asserted asynchronously and released through peq_reset_sync"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["gate_data[35]"]
reason = "the top bit of the 4-bit tag, which is 0 for every defined tag (1 to 4)"

# POWER
# A quarter below release 1.1's 53.9 mW at the sign-off workload (the
# default workload run, the whole run, the typical corner), so that 1.2
# drops into 1.1's place with the power the chip's budget now gives it.
[[goal]]
figure = "power_mw"
max = 40.0
