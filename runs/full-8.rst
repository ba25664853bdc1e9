Closure run (full-8)
====================

Run full-8 is one ``make signoff`` from a clean checkout of commit
``3fe6cf3`` at 8 threads, started with an empty build folder, which ran end to end in 170 minutes
and exited 0. It carries
every change since full-5: the one-hot tap word select (runs/place-5.rst),
the frozen outline, the bench at the rated 500 us PRT, the clock leaf
changes (runs/clock-2.rst), the ECO round's port fix (runs/full-6.rst) and
the stricter own checks (runs/own-faults.rst). Its layout up to the ECO
round is bit for bit that of the preview full-6, whose database hashes
matched stage by stage. The sign-off command's verdict::

    SIGNOFF PASS palermo_peq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote runs/signoff.csv itself
(``--record``). Every own check passed.

Flow
----

=========================================== ============== ==============
figure                                      full-5         full-8
=========================================== ============== ==============
utilization at the floorplan                51.74%         51.77%
setup after global route repair (flow)      +0.294 ns      +0.196 ns
ECO round: setup at slow (1.15 x RC)        -0.825 ns      -0.234 ns
ECO round: slew / capacitance misses        23 / 5         55 / 3
ECO round: drivers resized, nets buffered   none, 27       10, 14
utilization after routing                   56.89%         56.80%
=========================================== ============== ==============

The round's lines::

    [INFO FLW-0960] ECO: setup -0.2338 ns at slow, hold 0.0929 ns at fast, 58 slew and capacitance misses
    [INFO FLW-0969] ECO: 10 drivers on missed paths resized
    [INFO FLW-0983] ECO: 14 nets buffered beside their drivers
    [INFO FLW-0966] ECO: 24 cells added or resized
    [INFO FLW-0967] ECO: 41 nets routed again

Sign-off
--------

- ``setup/func/slow_1p08V_125C: 0.10874 ns``, from
  ``u_equalizer.slot_group[0]`` to ``u_equalizer.mac_operand_b[23]``
  (full-5: -0.105 ns).
- Hold, worst ``0.091 ns`` at the fast corner in func
  (``u_burst_ram.write_data_q[8]`` to ``A_DIN[8]``), 0.136 ns in shift.
  Recovery 2.787 ns and removal 0.238 ns at their worst corners.
- Clock-pin slew 64.3 ps at the typical corner, port skew within its
  limits in both modes.
- IR drop 0.059% (VSS) and 0.048% (VDD), power 53.0 mW on the workload at
  the typical corner.
- DRC (the kit's main rules, 590 rules) 0 markers, LVS clean over 317,743
  instances, routing and antennas clean.
- Bench 18 of 18, coverage 100% of lines and 99.66% of branches, mutants
  28 of 30 and 19 of 20.
- Goals: ``bench_pulse_cycles`` 58,389 (at most 60,000), ``die_area_um2``
  3,293,776 (at most 3,300,000).

Own checks
----------

Read from the ECO database with SPEF at 1.11 (slow), 1.0 (typical) and
0.89 (fast) times nominal RC.

=================================== ==================================
check                               full-8
=================================== ==================================
floorplan rules                     pass (chains 342, 66, 1,006 x 2, 1,005 x 4)
starting utilization                51.77%, pass (52% +/- 0.5)
hold-fixing cells, all              2.03% (1,033 cells, 16,869 um²), pass
hold cells needed, slow func/shift  0.21% / 0.00%
hold cells needed, typ func/shift   0.25% / 0.01%
hold cells needed, fast func/shift  0.33% / 0.04%
typical-corner hold                 0.170 ns func, 0.163 ns shift, pass
skew / insertion, slow, clk_core    0.477 / 2.497 ns, pass
skew / insertion, slow, scan_clk    0.477 / 2.525 ns, pass
skew / insertion, typical           0.298 / 1.569 ns (clk_core), pass
skew / insertion, fast              0.216 / 1.052 ns (clk_core), pass
scan shift simulation               pass, 8 chains, 0 mismatches
four-state simulation               pass, synthesized and final netlist
=================================== ==================================

The skew and insertion now include the RAM clock pins (2.219 to 2.450 ns
at the slow corner), which fall inside the flops' spread.

Release run
-----------

``signoff run signoff/palermo_peq.toml --release -j 6`` on the same build,
into a folder of its own, 32 minutes::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS palermo_peq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Views
-----

``make views`` on this database (5 minutes) built every view, and its
check failed on one port in both modes::

    FAIL func slow output scan_out[2] on clk_core: Liberty 2.530 ns, database 3.257 ns
    FAIL shift slow output scan_out[2] on scan_clk: Liberty 2.749 ns, database 3.476 ns

The timing model leaves out the wire from an output port's buffer to its
pin, 0.727 ns here against the check's stated 0.60 ns. This is an open
item: the fix is an output buffer beside each port pin, so that the long
wire lies inside the model, and it needs a new layout.
