Closure run for release 1.0 (full-11)
=====================================

Run full-11 is one ``make signoff`` from a clean checkout of commit
``e54edbb`` at 8 threads, started with an empty build folder, which ran end
to end in 200 minutes and exited 0: the flow 101 minutes (detailed routing
alone 64), the ECO stage 45, the sign-off command 26 and the own checks 28
(from file times). Against full-9's commit ``eb0456b``, ``e54edbb`` changes
the views rule of the Makefile and the view scripts (``0196460``,
``0794349``), the two message numbers of flow/port_place.tcl (``68c7d0e``,
log text only) and records and documents. The sign-off command's verdict::

    SIGNOFF PASS palermo_peq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote runs/signoff.csv itself
(``--record``); the file it wrote equals full-9's line for line. Every own
check passed.

Same layout as full-9
---------------------

The databases of full-11 and full-9 have the same SHA-1 at every stage
that was compared: floorplan (``a0ced0bc``), placement (``65ab9e21``), clock
tree (``bb278d75``), detailed route (``de4eeef6``), fill, the flow's final
DEF and netlist, and the ECO stage's final database (``58f41377``). The
global-route database alone differs in its bytes (``9d0dcbbf``; full-9
``b0b5f208``), and the detailed route read from it is the same. The GDS
files differ in their bytes as well; the sign-off command read both
clean. Every figure below therefore equals full-9's (runs/full-9.rst),
and this run was read on its own, not taken over from full-9.

The ECO round's lines equal full-9's::

    [INFO FLW-0960] ECO: setup -0.9878 ns at slow, hold 0.0707 ns at fast, 44 slew and capacitance misses
    [INFO FLW-0969] ECO: 33 drivers on missed paths resized
    [INFO FLW-0966] ECO: 47 cells added or resized

Sign-off
--------

- ``setup_slack_ns=0.15011`` (func, slow), ``hold_slack_ns=0.067945``
  (fast), 30,531 timed endpoints, 14 exceptions.
- IR drop, power 53.709 mW, die area 3,293,775 um², cell area 833,719 um²,
  wire 2.97 m, ``bench_pulse_cycles`` 58,389, ``synth_cells`` 46,406.
- Mutants: survivors 15, 16 and 109, as before; ``rtl``: 1 of 20,955
  compare points rests on 20,000 random cycles
  (``u_scheduler.record_pulse[0][0]``), as the command notes.

Own checks
----------

Hold-fixing cells on the routed database, against 10% of standard-cell
area (``scripts/hold_area.tcl``): all that the flow and the ECO inserted,
and, per corner and mode, the share that the hold misses of that corner
alone need:

============================ =======================
corner, mode                 hold-fixing cells
============================ =======================
all corners and modes        2.13% (1,088 cells, 17,767 um²)
slow, func / shift           0.28% / 0.00%
typical, func / shift        0.34% / 0.03%
fast, func / shift           0.47% / 0.13%
============================ =======================

Typical-corner hold from ``scripts/typical_hold.tcl``: 0.123 ns func and
0.145 ns shift.

Floorplan rules, starting utilization 51.77%, skew and insertion per clock (slow
``clk_core`` 0.469 / 2.534 ns, ``scan_clk`` 0.492 / 2.511 ns; typical
0.305 / 1.599 and 0.316 / 1.604; fast 0.219 / 1.063 and 0.219 / 1.085),
scan shift (8 chains, 6,440 flops, 0 mismatches, no RAM word changed) and
the four-state simulations of the synthesized and the final netlist: all
PASS.

Run full-10
-----------

Run full-10, the same command on a clean checkout of ``0794349``, was
stopped by the end of a session during detailed routing and gave no
result. Its databases matched full-9's through the clock tree; its
global-route database differed in its bytes, as full-11's does.

Release run
-----------

``signoff run signoff/palermo_peq.toml --release -j 8`` on the same
build, into a folder of its own, 26 minutes beside ``make views``::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS palermo_peq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check compared runs/signoff.csv with this build (16 of 16
items passed).

Views
-----

``make views`` in the same checkout on this database (run views-3)
passed its check; its views equal views-2's byte for byte
(runs/views-check.rst)::

    PASS views: LEF, GDS labels and netlists agree, notch free, slow Liberty setup within 0.02 ns and clock-to-output from -0.05 to +0.02 ns of the database

Release 1.0 is commit ``e54edbb``.
