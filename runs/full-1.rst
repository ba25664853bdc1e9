First full pass (full-1)
========================

Run full-1 took the RTL of commit ``3d50481`` from synthesis to GDS with the
flow of that commit (``make final``, 8 threads, 32 minutes), and the sign-off
command then judged it with the configuration of commit ``98ad23f``
(``signoff run signoff/palermo_peq.toml -j 10``). The own checks ran on the
same final database with the scripts of ``98ad23f`` and the floorplan rule
script as fixed in the commit after it.

Flow
----

======================================= ==========================
stage                                   figure
======================================= ==========================
synthesis                               45,958 cells (34,917 logic)
floorplan                               box 2217.12 x 1477.98 um, 51.84% of the L core
placed clk_core WNS / TNS (slow, own)   -1.120 / -21.245 ns
placed channel density, worst A_DOUT    27.6%, 0.332 ns
hold buffers after the tree             589
global route                            0 overflow, 26.81% of resources
detailed route                          0 violations, 0 antenna faults
utilization of the L core, final        56.70% (fill left out)
======================================= ==========================

The placed figure misses the 0.42 ns allowed before routing. The worst path
runs from ``u_stream_decoder.taken`` through a chain of 60 ``sg13g2_buf_1``
that the place stage's repair built, while its own report said 0.007 ns.
Repair after the tree and after global routing brought it to -0.181 ns in
the flow's view.

Sign-off
--------

22 checks passed, among them bench, coverage, mutants, equivalence, gate
simulation, DRC-free routing, antennas, LVS, grid and power. These failed::

    FAIL  structure    fail constant_output: gate_data[35]
    FAIL  crossings    fail unlisted/func: u_gate_fifo.write_binary[4] (clk_core) to u_gate_fifo.u_write_pointer_sync.stage[4] (clk_mom)
                       fail other/rst_core_n: ... matches no crossing that an earlier entry has not taken
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 19 pins over; worst _47878_/Y 496.9 fF (at most 300)
                       fail slew/func/slow_1p08V_125C: 55 pins over; worst _47915_/B 4.167 ns (at most 2.507)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -1.0457 ns, u_lms_solver.slot_group[2] to u_lms_solver.mac_operand_a[7]; 43 of 13222 endpoints miss
                       fail recovery/func/slow_1p08V_125C: -0.14972 ns, u_core_reset_sync.stage[1] to u_lms_solver.weight[32]/RESET_B
                       fail hold/func/slow_1p08V_125C: -0.10072 ns, u_tap_ram.write_data_q[49] to u_tap_ram.u_macro/A_DIN[49]
                       fail output_hold/shift/slow_1p08V_125C: -0.74374 ns, u_gate_port.gate_data[20] to gate_data[20]; 37 of 44 miss
    FAIL  clocks       fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3442 ns (at most 1.2)
                       fail slew/func/typ_1p20V_25C: 168.64 ps (at most 150), u_line_ram0.read_data[14]/CLK
    FAIL  ir           fail drop/VSS: 4.6392 % (at most 3), 55.7 mV at u_line_ram0.read_data[14]
                       fail drop/VDD: 4.3246 % (at most 3), 51.9 mV

Own checks
----------

=============================== ========================================
check                           result
=============================== ========================================
hold cells, all corners, modes  666 cells, 10,875 um², 1.33% (pass)
hold cells needed, worst        fast, func: 0.63% (pass)
typical hold, func              -0.072 ns, one endpoint (fail)
typical hold, shift             -0.503 ns, 37 endpoints (fail)
clk_core skew / insertion slow  0.540 / 3.034 ns (insertion fails)
scan_clk skew / insertion slow  1.731 / 4.042 ns (both fail)
scan shift simulation           8 chains, 342, 66, 999 x 4, 998 x 2 (pass)
four-state simulation           synthesized and final netlists (pass)
floorplan rules                 every rule (pass)
=============================== ========================================

Diagnosis and fixes
-------------------

- The flow repairs against nominal RC, and sign-off times the slow corner
  at 1.12 times the capacitance. Repair now keeps 0.3 ns of setup, 0.15 ns
  of hold and 20% of slew and capacitance margin.
- Timing repair after global routing added inverters that drive long wires,
  and nothing repaired slew and capacitance after it. A last
  ``repair_design`` now runs after global routing.
- The clock tree placed a repeater every 100 um, ten of its eighteen levels.
  Repeaters now go every 200 um.
- In shift the clk_smp and clk_mom trees took scan_clk 1.3 ns before the
  mean. Their scan inputs now pass two delay cells each.
- The drop peaked in the line RAM channel, 37.8 um from the nearest strap of
  each net. The TopMetal1 pitch is halved.
- The merged Gray bit is named in the crossing list. The shift-mode reset
  entry matched nothing, because sign-off does not search shift. The
  constant tag bit is listed with its reason.

Not run: DRC by the sign-off command had not finished when this record was
written, and the hand-off LEF and Liberty were not built.
