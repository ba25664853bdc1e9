include = "signoff/palermo_peq.limits.toml"
name = "palermo_peq_eco"
design = "build/eco_saturated/tree/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/palermo_peq/eco_saturated/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/palermo_peq/eco_saturated/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/palermo_peq/eco_saturated/6_final.gds"

# RELEASE 1.0 KEPT
# The ECO may only add the patch, its fanout, hold and drive cells and its
# wires. Under except are the 16 new flops, which join the clock tree, the
# two new leaf buffers and the six released sinks that they took over, and
# the 162 released cells that the patch left without a reader, as
# eco/insert.tcl lists them in its report (patch.txt) with their reasons.
[frozen]
start = "build/flow/results/ihp-sg13g2/palermo_peq/eco/6_final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
except = [
  "u_config_regs.saturated*",
  "clkbuf_eco_sat_*",
  "u_config_regs.lost[4]$_DFFE_PN0P_",
  "u_config_regs.pulses[5]$_DFFE_PN0P_",
  "u_config_regs.dropped[11]$_DFFE_PN0P_",
  "u_config_regs.dropped[13]$_DFFE_PN0P_",
  "u_config_regs.pulses[14]$_DFFE_PN0P_",
  "u_config_regs.dropped[12]$_DFFE_PN0P_",
  "_71075_", "_71079_", "_71080_", "_71096_", "_71098_", "_71099_",
  "_71100_", "_71103_", "_71105_", "_71113_", "_71117_", "_71118_",
  "_71119_", "_71120_", "_75504_", "_75505_", "_75506_", "_75507_",
  "_75508_", "_75509_", "_75511_", "_75512_", "_75514_", "_75515_",
  "_75516_", "_75517_", "_75520_", "_75521_", "_75522_", "_75523_",
  "_75525_", "_75526_", "_75527_", "_75528_", "_75530_", "_75531_",
  "_75532_", "_75533_", "_75535_", "_75536_", "_75537_", "_75538_",
  "_75540_", "_75541_", "_75542_", "_75543_", "_75545_", "_75546_",
  "_75547_", "_75548_", "_75550_", "_75551_", "_75553_", "_75554_",
  "_75557_", "_75558_", "_75559_", "_75560_", "_75561_", "_75562_",
  "_75563_", "_75565_", "_75566_", "_75567_", "_75568_", "_75569_",
  "_75570_", "_75571_", "_75573_", "_75574_", "_75575_", "_75576_",
  "_75577_", "_75578_", "_75579_", "_75580_", "_75581_", "_75582_",
  "_75583_", "_75585_", "_75586_", "_75587_", "_75588_", "_75589_",
  "_75590_", "_75592_", "_75593_", "_75594_", "_75595_", "_75596_",
  "_75597_", "_75598_", "_75599_", "_75600_", "_75602_", "_75603_",
  "_75604_", "_75605_", "_75606_", "_75607_", "_75608_", "_75609_",
  "_75610_", "_75612_", "_75613_", "_75616_", "_75617_", "_75618_",
  "_75619_", "_75620_", "_75621_", "_75622_", "_75623_", "_75625_",
  "_75626_", "_75627_", "_75628_", "_75629_", "_75630_", "_75631_",
  "_75632_", "_75633_", "_75634_", "_75635_", "_75636_", "_75638_",
  "_75639_", "_75641_", "_75642_", "_75643_", "_75645_", "_75646_",
  "_75647_", "_75648_", "_75649_", "_75650_", "_75651_", "_75652_",
  "_75653_", "_75655_", "_75656_", "_75657_", "_75658_", "_75659_",
  "_75660_", "_75661_", "_75662_", "_75663_", "_75664_", "fanout3736",
  "fanout3737", "fanout3877", "fanout3878", "fanout3885", "fanout3886", "fanout3887",
  "fanout3888", "fanout3889", "fanout3890", "fanout3891", "fanout3892", "fanout5735",
]
reason = "SATURATED adds 16 flops on existing or split clock leaves and replaces the read path of reply_data, whose old gates nothing reads"

# ECO TARGETS
# No released cell moves. The patch is 436 cells from synthesis (420 gates
# and 16 flops) and two leaf buffers; fanout, hold and drive cells may add a
# third to that. Rerouted nets are those of the patch's pins and their
# neighbours, which the router may move: about twice the 756 nets whose
# wires the patch removed in its first trial.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 1500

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
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_gate_fifo.write_gray", "u_gate_fifo.read_gray",
        "u_sample_fifo.u_write_exchange.request", "u_sample_fifo.u_write_exchange.acknowledge",
        "u_sample_fifo.u_read_exchange.request", "u_sample_fifo.u_read_exchange.acknowledge",
        "u_gate_fifo.u_write_exchange.request", "u_gate_fifo.u_write_exchange.acknowledge",
        "u_gate_fifo.u_read_exchange.request", "u_gate_fifo.u_read_exchange.acknowledge"]
reason = "Gray pointers and the reset exchange handshake, each through a two-flop peq_sync"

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
