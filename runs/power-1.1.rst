Power of release 1.1 (power-1.1, power-probe-1)
================================================

Release 1.1 draws 53.9 mW on the sign-off workload at the typical corner,
and release 1.2 must bring that to 40 mW or less. To find out where the
power goes, and to measure trees before routing, we wrote two tools of our
own:

- ``scripts/power/workload_activity.sh ODB [OUT_DIR]`` writes the netlist
  from a database, leaving the fillers out, and runs the bench's
  ``+test=workload`` run on it in Verilator at the clk_core period of
  design.json (8.333 ns), with a SAIF of the DUT's cell pins. The kit's
  flop models never load in Verilator, because their D and CLK come
  through the delayed outputs of ``$setuphold``. So every sequential cell
  is renamed to a zero-delay model in ``scripts/power/sequential_cells.sv``.
  The script stops on a missing tool or file, a failed build, a run that
  does not end on ``BENCH PASS``, or a SAIF with fewer signals than twice
  the cells.
- ``scripts/power/power_report.tcl`` (openroad, with ``ODB``, ``SAIF`` and
  optionally ``SPEF``, ``OUTPUT`` and ``INSTANCES``) reads the typical views,
  constraints/func.sdc with the tree built and propagated clocks, the SPEF
  or placement parasitics and the SAIF. It stops when fewer than 95% of the
  pins are annotated, and on any line or cell that it cannot read or
  classify. It writes power by kind and by unit, the clock tree by level
  and the leaf buffers.

Every figure below is an estimate at the typical corner only
(sg13g2_stdcell_typ_1p20V_25C and the kit's typical RAM views). The workload
is simulated without delays, so glitch power is not in it. Power-probe-1
also rests on estimated wire parasitics.

Runs
----

=============== ======================================= ======================= ==============================
run             database                                parasitics              time
=============== ======================================= ======================= ==============================
power-1.1       full-12, ``eco_saturated/6_final.odb``  full-12's typical SPEF  activity 32.5 min (build
                (release 1.1)                                                   358 s, workload 1,586 s),
                                                                                report 53 s
power-probe-1   full-12, ``base/4_cts.odb``             placement, setRC.tcl    activity 31.5 min (build
                (release 1.0 after the tree)                                    325 s, workload 1,564 s),
                                                                                report 38 s
=============== ======================================= ======================= ==============================

Power-probe-1 ran release 1.0's bench and cases (commit ``e54edbb``) with
the same scripts. Both activity runs took 4 build jobs and then one thread,
beside other work on the machine. Both workload runs passed::

  workload: 6 lines, 6 full, 6 bursts opened a pulse, 0 headers with PULSE_DROPPED, 0 dropped in line info, DROPPED reads 0
  FIGURE pulse_cycles 58389
  BENCH PASS
  saif .../power-1.1/workload.saif, scope power_top/bench/dut, 250830 signals for 48530 cells
  ACTIVITY PASS

The SAIF covers 3,029,687 ns, the same window as sign-off's workload, and
annotates 163,612 of 163,612 pins (power-1.1) and 162,148 of 162,148
(power-probe-1).

Power by kind
-------------

A clock pin is a register or RAM clock pin. The report walks back from the
clock pins. A buffer or inverter that it meets is a clock buffer, a cell
with ``clock_gating_integrated_cell`` in its Liberty view is a clock gate,
and a two-input mux is a clock mux, whose select is not followed. Any other
driver of a clock net stops the report. Buffers and inverters with an open
output on a clock net are the tree builder's dummy loads and count as clock
buffers. Other cells with a clock pin are flops, and every other cell with an
output is combinational, tie and hold cells included.

================ ======= =========== =========== ======
kind             cells   power-1.1   sign-off    diff
================ ======= =========== =========== ======
clock buffers    1,732   27.274 mW   27.274 mW   0.0%
clock gates      4       0.015 mW    0.015 mW    0.0%
clock muxes      3       0.022 mW    0.022 mW    0.0%
flops            6,456   21.413 mW   21.439 mW   -0.1%
combinational    40,092  4.454 mW    4.458 mW    -0.1%
RAMs             6       0.676 mW    0.677 mW    -0.2%
total            48,293  53.853 mW   53.885 mW   -0.06%
================ ======= =========== =========== ======

The 237 antenna diodes carry no power. Internal power is 41.248 mW
(sign-off 41.276), switching 12.592 mW (12.596) and leakage 0.013 mW.

The clock tree and the flops take 90% of the power:

- 1,332 buf_16 in the tree draw 26.45 mW, 97% of the clock buffers, of which
  17.36 mW is internal power.
- The 6,429 sdfrbpq_1 draw 21.23 mW, nearly all of it internal power at the
  clock pin. Only four clock gates exist, so nearly every flop sees every
  clock edge.
- Combinational logic draws 4.45 mW and the six RAMs 0.68 mW.

Clock tree by level
-------------------

Level 1 is the first buffer after the clock mux, and a clock gate is a level
of its own. Fanout counts load pins.

======== ====== ============================ ======= ===== =========
clock    level  cells                        fanout  max   power-1.1
======== ====== ============================ ======= ===== =========
clk_core mux    1 mux2_2                     2.0     2     0.014 mW
clk_core 1-5    19 buf_16, 2 slgcp_1         1.2-3.0 8     0.503 mW
clk_core 6      21 buf_16                    4.0     8     0.454 mW
clk_core 7      82 buf_16, 1 slgcp_1         6.8     8     1.194 mW
clk_core 8      14 buf_16                    2.5     7     0.318 mW
clk_core 9      34 buf_16, 1 slgcp_1         4.5     8     0.867 mW
clk_core 10     154 buf_16                   6.5     8     2.305 mW
clk_core 11     207 buf_16                   5.8     8     4.654 mW
clk_core 12     618 buf_16                   6.6     8     14.469 mW
clk_core 13     74 buf_16                    7.6     8     0.253 mW
clk_core dummy  413 (78 buf_8, 36 buf_16,    0       0     1.390 mW
                298 inverters, 1 buf_1)
clk_mom  all    1 mux, 19 buf_16, 14 dummy   2.0-8.0 8     0.411 mW
clk_smp  all    1 mux, 53 buf_16, 6 dummy    5.5-8.0 8     0.477 mW
======== ====== ============================ ======= ===== =========

The scan_clk side ahead of the muxes (buf_16, buf_8 and two dlygate4sd3_1)
does not toggle in this run. Levels 10 to 12 of clk_core hold 979 buf_16
and 21.4 mW. Every buffer of the three trees that drives a load is a
buf_16, and none drives more than eight loads.

Leaf buffers
------------

A leaf buffer drives at least one register or RAM clock pin. Its load is the
pin and wire capacitance of its output net (typical SPEF), and its slew the
latest rise slew at the clock pins that it drives.

====== ====== ======= ======== ======== ======== ======== ========
cell   loads  buffers pin      wire     total    max      slew
====== ====== ======= ======== ======== ======== ======== ========
buf_16 1      6       3.8 fF   3.9 fF   7.7 fF   14.4 fF  0.024 ns
buf_16 2-4    127     22.2 fF  15.8 fF  38.0 fF  101.4 fF 0.024 ns
buf_16 5-8    880     24.5 fF  17.5 fF  42.1 fF  170.5 fF 0.025 ns
====== ====== ======= ======== ======== ======== ======== ========

All 1,013 leaves are buf_16, driving 41 fF on average with a clock-pin
slew of 19 to 58 ps. This is the main lever for release 1.2, because a buf_16's
internal power is paid on every edge whatever it drives.

Power by unit
-------------

A register or RAM belongs to the unit that begins its name (``u_*``). A
combinational cell, and each of the three flops with a flat name, is split
equally among the units whose registers, RAMs or clock gates its output
cone reaches through combinational cells. Output ports count as a unit of
their own. 0.169 mW of combinational power reaches more than one unit. The
clock tree is not split by unit.

=================== ====== ========= ======== ======== ========
unit                flops  flops     comb     RAMs     total
=================== ====== ========= ======== ======== ========
u_mac_array         413    2.906 mW  2.908 mW          5.813 mW
u_lms_solver        1,977  4.656 mW  1.009 mW          5.671 mW
u_equalizer         1,384  2.978 mW  0.301 mW          3.287 mW
u_gate_fifo         616    2.501 mW  0.028 mW          2.528 mW
u_output_formatter  263    1.261 mW  0.036 mW          1.297 mW
u_capture           253    1.127 mW  0.004 mW          1.131 mW
u_config_regs       198    1.020 mW  0.011 mW          1.032 mW
u_line_ram3         139    0.653 mW  0.017 mW 0.129 mW 0.799 mW
u_stream_decoder    157    0.711 mW  0.048 mW          0.758 mW
u_scheduler         150    0.734 mW  0.001 mW          0.735 mW
u_tap_ram           136    0.548 mW  0.001 mW 0.033 mW 0.583 mW
u_sample_fifo       328    0.532 mW  0.017 mW          0.550 mW
u_burst_ram         74     0.342 mW  0.006 mW 0.128 mW 0.476 mW
u_line_ram2         75     0.335 mW  0.006 mW 0.129 mW 0.470 mW
u_line_ram1         75     0.307 mW  0.010 mW 0.129 mW 0.445 mW
u_line_ram0         75     0.296 mW  0.007 mW 0.129 mW 0.432 mW
u_line_buffer       56     0.247 mW  0.006 mW          0.253 mW
u_gate_port         36     0.131 mW  0.030 mW          0.162 mW
u_sample_port       36     0.058 mW  0.005 mW          0.063 mW
u_tap_store         6      0.032 mW  0.001 mW          0.033 mW
u_burst_store       3      0.016 mW  0.000 mW          0.016 mW
reset synchronizers 6      0.024 mW  0.000 mW          0.024 mW
=================== ====== ========= ======== ======== ========

The clock gates (0.015 mW) sit in u_equalizer and u_lms_solver, and output
ports take 0.002 mW. u_mac_array draws 2.9 of the 4.45 mW of combinational
power. A flop draws 3.3 uW on average, from 2.2 uW in u_equalizer to
7.0 uW in u_mac_array.

Register banks
--------------

``scripts/power/enable_duty.py`` (run duty-1.1, 138 s) reads release 1.1's
RTL with Yosys (``read_slang``, ``proc``, ``flatten``, ``memory_map``,
``opt_dff``), so that every hold path becomes the enable of a ``$dffe``,
and groups the flops into banks by their RTL register. Each bank's clock,
enable and value go on kept wires, and the locked bench's workload run on
that netlist in Verilator counts, at each edge of the bank's clock, the
cycles in which the bank loads. A bank behind one of the four gates loads in
(gate duty) times (duty while the gate is open). An array counts as one
bank, with its words' duties averaged. The run printed the bench's own
lines (``FIGURE pulse_cycles 58389``, ``BENCH PASS``) and counted 363,533
clk_core, 121,091 clk_smp and 302,726 clk_mom cycles.

Three quarters of the flop-cycles are idle: 4,921 of 6,492 flops on
average, and 3,202 of those are still clocked while idle. The banks that
matter most:

=========================== ===== ======== ====================== ========
bank                        flops clock    gate in release 1.1    duty
=========================== ===== ======== ====================== ========
u_lms_solver.weight         768   clk_core bank gate, open 41%    1.27%
u_gate_fifo.memory          576   clk_core none                   0.21%
u_lms_solver.line           544   clk_core line gate              1.48%
u_equalizer.tap             512   clk_core bank gate, open 54%    0.00%
u_equalizer.sample          512   clk_core sample gate            3.38%
u_sample_fifo.memory        280   clk_smp  none                   1.32%
u_equalizer.word_fifo       128   clk_core none                   1.69%
u_output_formatter.replies  96    clk_core none                   0.00%
u_capture.pending_sample    64    clk_core none                   0.00%
u_lms_solver.seed_held      64    clk_core none                   0.03%
u_equalizer.result_fifo     64    clk_core none                   3.38%
u_lms_solver.weight_current 48    clk_core none                   20.41%
solver staging and errors   192   clk_core none                   1.27%
u_config_regs (all)         199   clk_core none                   < 1%
u_scheduler records         135   clk_core none                   < 1%
=========================== ===== ======== ====================== ========

- The two bank gates are open whenever their unit is busy, far longer than
  their banks load: ``u_equalizer.tap`` loads six times in the run and is
  clocked in 54% of cycles, and each solver weight loads in 3.1% of the
  cycles in which its gate is open. Together that is 582 flops clocked idle
  behind gates.
- The two FIFO memories and the equalizer's queues (1,048 flops) have no
  gate and load in 0.2% to 3.4% of cycles.
- Registers that load once a pulse or a configuration word (replies,
  capture results, records, configuration registers, the solver's job) stay
  below 0.05%.
- 1,382 flops load on every edge with no enable. The MAC lane registers (337)
  change value in 66% to 90% of cycles, and the MAC operand registers (128)
  in 22% to 54%, so an enable would save little there. The RAM wrapper flops
  (574) change in 1.3% of cycles, but they load every cycle by design, and
  gating them would change what they hold.

The tool stopped with exit 1 on a design.json file that was missing, and on
a bench run that failed (``+prt_us=450``). Duty was measured on one lane and
the workload run only, from time zero to the end, and it ranks gating
candidates without estimating their power.

Calibration against sign-off
----------------------------

Full-12's sign-off power (report.json and its list of instances) ran at the
same corner, parasitics and workload window. Power-1.1 matches it inside
0.2% for every kind and 0.06% in total, so no difference needs explaining
against the 3% bar. The whole 0.026 mW on the flops lies in the 352 RAM
output flops (``read_data``), which read up to 1.6 uW less a flop here
(``u_line_ram0.read_data[18]``: 3.0 against 4.6 uW) and up to 0.3 uW more.
Their D pins follow the RAM model's output, whose activity depends on how
each simulator models the macro between reads. The other 6,104 flops agree
to 0.001 mW.

Before routing, power-probe-1 reads release 1.0's tree after CTS on
placement parasitics:

================ ============= ============= ============= =============
kind             power-probe-1 sign-off 1.0  sign-off 1.1  power-1.1
                 (1.0, placed) (full-11)     (full-12)     (1.1, routed)
================ ============= ============= ============= =============
clock tree       27.356 mW     27.230 mW     27.311 mW     27.311 mW
flops            21.367 mW     21.354 mW     21.439 mW     21.413 mW
combinational    4.440 mW      4.447 mW      4.458 mW      4.454 mW
RAMs             0.676 mW      0.677 mW      0.677 mW      0.676 mW
total            53.838 mW     53.709 mW     53.885 mW     53.853 mW
================ ============= ============= ============= =============

The clock tree row is clock buffers, gates and muxes, which is sign-off's
clock group. The estimate after CTS is 0.24% above release 1.0's routed
figure (0.5% on the clock tree), so a change to the tree can be judged on
``4_cts.odb`` before routing. At sign-off, release 1.1 adds 0.18 mW to 1.0:
0.085 mW in flops (16 more in u_config_regs) and 0.081 mW in the clock
tree.

Checks of the tools
-------------------

- An empty SAIF stops the report: ``Error: power_report.tcl, 13 empty.saif
  is empty`` (exit 1).
- A SAIF read with the wrong scope stops it: ``workload.saif annotates 0
  pins, 0.0% of 162148 (at least 95% needed), with scope power_top/bench``
  (exit 1).
- The first activity runs traced too little. Verilator leaves names with a
  leading underscore out of the trace, which are most of Yosys's cells and
  nets, so a SAIF held 86,165 signals for 48,530 cells and the script
  failed on it. ``--trace-underscore`` fixed that, and it slowed the
  workload from 272 s to 1,586 s.
- ``scripts/clock_report.tcl`` now prints a "tree by level" section per
  clock (cells, average and maximum fanout, latest arrival). It was run at
  the slow corner in both modes on full-12's ``base/4_cts.odb`` without
  SPEF and on ``eco_saturated/6_final.odb`` with ``6_final_slow.spef``, and
  its verdict lines are as before. On ``4_cts.odb`` they still read the
  placement-parasitics insertion of 2.736 ns (func) and 2.728 ns (shift)
  as FAIL, and on ``6_final.odb`` they pass (2.548 and 2.528 ns).

Not checked
-----------

- Power at the slow and fast corners, in scan shift, at a PRT of 400 us and
  with two or three lanes.
- Glitch power, because the simulation has no delays.
- ``make clock-report`` as a whole. The script was run by hand with the
  Makefile's environment, at the slow corner only.
- The split of combinational power by cone is a rule of ours, not a
  measurement, and it has not been compared with any other attribution.
