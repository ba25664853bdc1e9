Closure run (full-9)
====================

Run full-9 is one ``make signoff`` from a clean checkout of commit
``eb0456b`` at 8 threads, started with an empty build folder, which ran end
to end in 210 minutes and exited 0: the flow 102 minutes (detailed
routing alone 69), the ECO stage 53, the sign-off command 28 and the own
checks 27 (from file times). Its one change from full-8 is the
flow hook flow/port_place.tcl: after global placement each of the 93
data-port buffers moves beside its pin, before the placed netlist is
buffered. Layout up to global placement is that of full-8; from there on
it differs. The sign-off command's verdict::

    SIGNOFF PASS palermo_peq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote runs/signoff.csv itself
(``--record``). Every own check passed.

Port buffers
------------

In full-8 the placer left the output buffers 216 to 2,272 um from their
pins, and the timing models, which start at that buffer, read
``scan_out[2]`` 0.727 ns faster than the database. In full-9 every data
port's buffer, and the ECO's buffer on ``scan_mode``, lies within 40 um of
its pin on the final database (Manhattan distance from the pin to the
cell's origin). The three functional clock ports drive their clock
multiplexers directly, as before.

A trial on full-8's global placement (variant ``pb``, the same hook run by
hand, then the stock resize and detailed placement stages) gave the same
detailed placement as full-9 bit for bit (``3_5_place_dp.odb``, SHA-1
``65ab9e21``), a placed worst setup of -0.055 ns against full-8's -0.058 ns
(``make place-report``, ideal clocks, slow corner), and the same RAM read
slacks to within 5 ps.

Flow
----

=========================================== ============== ==============
figure                                      full-8         full-9
=========================================== ============== ==============
utilization at the floorplan                51.77%         51.77%
setup after global route repair (flow)      +0.196 ns      +0.211 ns
detailed route                              2,006 s        4,163 s
ECO round: setup at slow (1.15 x RC)        -0.234 ns      -0.988 ns
ECO round: slew / capacitance misses        55 / 3         43 / 1
ECO round: drivers resized, nets buffered   10, 14         33, 14
utilization after routing (L core)          56.80%         56.90%
=========================================== ============== ==============

Detailed routing took twice as long: one violation needed seven more
guide and stubborn-tile iterations of the first route before it cleared.

The routed database missed setup by 0.988 ns at the ECO round's 1.15 times
nominal RC, from ``u_lms_solver.slot_select[12]`` to
``u_lms_solver.mac_operand_b[5]``: a ``sg13g2_nand3b_1`` drove 0.150 pF to
the register at a 2.0 ns slew (1.78 ns of delay), behind a
``sg13g2_buf_1`` fanout buffer with 0.246 pF (1.22 ns). The round resized
33 drivers on missed paths, and sign-off then read +0.150 ns. The round's
lines::

    [INFO FLW-0960] ECO: setup -0.9878 ns at slow, hold 0.0707 ns at fast, 44 slew and capacitance misses
    [INFO FLW-0969] ECO: 33 drivers on missed paths resized
    [INFO FLW-0983] ECO: 14 nets buffered beside their drivers
    [INFO FLW-0984] ECO: 0 nets of missed paths buffered beside their drivers
    [INFO FLW-0966] ECO: 47 cells added or resized
    [INFO FLW-0967] ECO: 90 nets routed again

The hook's own line reads ``[INFO FLW-0971] 93 port buffers moved beside
their pins, the farthest by 2280 um``. Its message numbers 970 and 971 are
those of flow/layer_rc.tcl as well; a later commit renumbers them.

Sign-off
--------

- ``setup/func/slow_1p08V_125C: 0.150 ns``, from ``u_line_ram2.u_macro``
  to ``u_line_ram2.read_data[32]`` (full-8: 0.109 ns, from
  ``u_equalizer.slot_group[0]``).
- Hold, worst ``0.068 ns`` at the fast corner in both modes, on the same
  pair: from ``u_output_formatter.slot1[11]`` to
  ``u_equalizer.sample[176]``, a link of a scan chain. Full-8 had 0.091 ns. Slow and typical hold
  0.200 / 0.123 ns (func) and 0.291 / 0.145 ns (shift).
- Clock-pin slew 58.0 ps, clock skew 0.484 ns and port skew 0.275 ns as
  the command reports them, every item within its limit.
- IR drop 0.052% (0.63 mV), power 53.7 mW on the workload at the typical
  corner.
- DRC (the kit's main rules) 0 markers, LVS clean, routing and antennas
  clean, 354,185 vias, 2.97 m of wire.
- Bench 18 of 18 with ``bench_pulse_cycles`` 58,389, coverage 100% of lines
  and 99.66% of branches, mutants 28 of 30 and 19 of 20 (survivors 15, 16
  and 109, as before).
- Goals: ``bench_pulse_cycles`` 58,389 (at most 60,000), ``die_area_um2``
  3,293,775 (at most 3,300,000).

Own checks
----------

Read from the ECO database with SPEF at 1.11 (slow), 1.0 (typical) and
0.89 (fast) times nominal RC.

=================================== ============================== ==============================
check                               full-8                         full-9
=================================== ============================== ==============================
floorplan rules                     pass                           pass (chains 1,006 x 2, 1,005 x 4 on clk_core)
starting utilization                51.77%                         51.77%, pass (52% +/- 0.5)
hold-fixing cells, all              2.03% (1,033, 16,869 um²)      2.13% (1,088 cells, 17,767 um²), pass
hold cells needed, slow func/shift  0.21% / 0.00%                  0.28% / 0.00%
hold cells needed, typ func/shift   0.25% / 0.01%                  0.34% / 0.03%
hold cells needed, fast func/shift  0.33% / 0.04%                  0.47% / 0.13%
typical-corner hold                 0.170 / 0.163 ns               0.123 ns func, 0.145 ns shift, pass
skew / insertion, slow, clk_core    0.477 / 2.497 ns               0.469 / 2.534 ns, pass
skew / insertion, slow, scan_clk    0.477 / 2.525 ns               0.492 / 2.511 ns, pass
skew / insertion, typical, clk_core 0.298 / 1.569 ns               0.305 / 1.599 ns, pass
skew / insertion, fast, clk_core    0.216 / 1.052 ns               0.219 / 1.063 ns, pass
scan shift simulation               pass                           pass, 8 chains, 0 mismatches
four-state simulation               pass                           pass, synthesized and final netlist
=================================== ============================== ==============================

Hold margins are thinner than in full-8 (fast 0.068 against 0.091 ns,
typical 0.123 against 0.170 ns), and insertion at the slow corner is
0.166 ns under its limit. Both pass.

Release run
-----------

``signoff run signoff/palermo_peq.toml --release -j 4`` on the same build,
into a folder of its own, 44 minutes beside other runs::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS palermo_peq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Views
-----

``make views`` at ``eb0456b`` on this database built every view, and its
check failed on all 88 outputs in the other direction: the models read
clock-to-output 0.033 to 0.047 ns slower than the database, against the
check's 0.02 ns::

    FAIL func slow output scan_out[7] on clk_core: Liberty 3.324 ns, database 3.277 ns

``write_timing_model`` counts the SDC's ``set_load`` of 10 fF into every
output table, on top of the table's own load index, as it counts the
driving cell. A func slow model written from the SDC without ``set_load``
gave ``scan_out[7]`` 3.271 ns at 10 fF, the database's figure. Commit
``0196460`` writes the models so, and ``make views`` of ``0794349`` (that
change and the tighter view check) on this database passed::

    PASS views: LEF, GDS labels and netlists agree, notch free, slow Liberty setup within 0.02 ns and clock-to-output from -0.05 to +0.02 ns of the database

Clock-to-output now lies 0.008 to 0.019 ns under the database's on every
interface, input setup equal to the picosecond (runs/views-check.rst,
views-2).
