Preview of the closure layout (full-6)
======================================

Run full-6 is one ``make signoff`` from a clean checkout of commit
``a349cfd`` at 8 threads: the one-hot tap word select, the frozen outline,
the bench at the rated PRT and the clock leaf changes of runs/clock-2.rst.
It was lowered to the lowest priority once run full-8 started beside it.

It stopped after 80 minutes in the ECO round::

    [INFO FLW-0960] ECO: setup -0.2338 ns at slow, hold 0.0929 ns at fast, 58 slew and capacitance misses
    [INFO FLW-0969] ECO: 10 drivers on missed paths resized
    [ERROR FLW-0982] ECO: net scan_mode has no driver

``scan_mode`` drives 84 pins straight from its port, because port
buffering leaves out inputs that case analysis holds, and at 1.15 times
nominal RC it missed the slew limit. The round looked for a driving cell
only. Commit ``3fe6cf3`` puts the buffer of a port-driven net beside the
port pin. With that ``flow/eco.tcl`` copied into the checkout, ``make eco``
ran on full-6's routed database (46 minutes)::

    [INFO FLW-0983] ECO: 14 nets buffered beside their drivers
    [INFO FLW-0966] ECO: 24 cells added or resized
    [INFO FLW-0967] ECO: 41 nets routed again

The sign-off command then ran on that database (``signoff run`` at 4 jobs,
without ``--record``, 44 minutes)::

    SIGNOFF FAIL palermo_peq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``record`` failed only because runs/signoff.csv held full-5's figures
(setup -0.105 ns, pulse cycles 111,921). Everything else passed:

=================================== ==================== ===============
figure                              full-5               full-6
=================================== ==================== ===============
setup, slow, func                   -0.105 ns            +0.109 ns
hold, worst (fast, func)            0.062 ns             0.091 ns
clock-pin slew (typical)            105.2 ps             64.3 ps
IR drop VSS / VDD                   0.129% / 0.145%      0.059% / 0.048%
power (workload, typical)           54.0 mW              53.0 mW
bench_pulse_cycles                  111,921 (400 us)     58,389 (500 us)
mutants                             27 / 30, 18 / 20     28 / 30, 19 / 20
=================================== ==================== ===============

The new worst setup path is ``u_equalizer.slot_group[0]`` to
``mac_operand_b[23]``. On the ECO round's database before repair,
``scripts/clock_report.tcl`` at the slow corner with the round's SPEF
(1.15 times nominal RC) read 0.487 / 2.534 ns of skew and insertion for
clk_core and 0.487 / 2.563 ns for scan_clk.

``make views`` on this database failed its check on one port::

    FAIL func slow output scan_out[2] on clk_core: Liberty 2.530 ns, database 3.257 ns
    FAIL shift slow output scan_out[2] on scan_clk: Liberty 2.749 ns, database 3.476 ns

The timing model leaves out the wire from the port's buffer to the pin
(doc/integration.rst), and here it is 0.727 ns, over the check's stated
0.60 ns. Not run on full-6: the own checks.
