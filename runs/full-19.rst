full-19 and full-20: release 1.3
================================

Release 1.3 is the RTL of ``f7a417b`` (runs/repairs-1.3.rst) in release
1.2's flow, floorplan, outline and pins. Both runs are one ``make signoff``
at 8 threads from a clean clone of the repository beside the project's
folder, with an empty build folder, so the sign-off command compared the
lock.

Run full-19 (``f7a417b``) gave::

    [INFO FLW-0909] core_clock, pass 2: ungated registers 2.178 to 2.535 ns, gated groups 2.113 to 2.580 ns, 15 gates, 6 delay buffers added
    ECO slow setup slack -0.7681
    [INFO FLW-0969] ECO: 28 drivers on missed paths resized
    SIGNOFF PASS palermo_peq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    Error: hold_area.tcl, 92 .../6_final_slow.spef leaves 1 connected drivers without full parasitics, such as clkbuf_2_2_0_u_stream_decoder.hold_clock/X

The floorplan rules and utilization passed (52.41% of the L core), and
hold-area, typical-hold and clock-report stopped with that error. The
buffer drove nothing, so its output net had no wire and no parasitics. The
tree step had emptied and removed both level-1 buffers under it
(``u_stream_decoder.hold_clock, level 1 above the leaves: 10 loads moved
among 8 buffers, ... 2 empty buffers removed``), and its regrouping does
not look at a parent that is left without loads. The scan and four-state
simulations were not reached in that run.

The ECO stage now removes every tree buffer without loads and routes the
nets that fed it again (``5c2d3fd``). Run eco-19b was that ECO stage on
full-19's routed database in a copy of the tree, followed by the three own
timing checks::

    [INFO FLW-0932] ECO: 1 tree buffers without loads removed: clkbuf_2_2_0_u_stream_decoder.hold_clock
    [INFO FLW-0967] ECO: 68 nets routed again
    PASS clk_core skew at slow, func: 0.467 ns (limit 0.6 ns)
    PASS scan_clk skew at slow, shift: 0.484 ns (limit 0.6 ns)
    PASS hold cells, all corners and modes: 3.62% of standard-cell area (limit 10%)
    PASS typical hold, func: worst slack 0.161 ns

Run full-20 is ``make signoff`` of ``5c2d3fd`` from a clean clone. Its
synthesized netlist, placement and tree have the SHA-1 of full-19's.
Its final database and netlist also have eco-19b's SHA-1 (``2f9b75ca``),
so the own figures of eco-19b are full-20's. It took 82 minutes: 34 to the
flow's final database, 22 for the ECO stage, 14 for the sign-off command
and 11 for the own checks (file times)::

    [INFO FLW-0932] ECO: 1 tree buffers without loads removed: clkbuf_2_2_0_u_stream_decoder.hold_clock
    SIGNOFF PASS palermo_peq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FLOORPLAN RULES PASSED
    PASS starting utilization: 52.41% of the L core at the floorplan (target 52% +/- 0.5)
    PASS scan_clk skew at slow, shift: 0.484 ns (limit 0.6 ns)
    SCAN PASS
    FOUR-STATE PASS

Every own check passed. The lock check compared 59 locked files and found
none changed.

========================================= ============= =============
figure                                    1.2 (full-18) 1.3 (full-20)
========================================= ============= =============
setup, slow, func (ns)                    +0.152        +0.078
hold, fast, func (ns)                     +0.065        +0.093
typical hold, func / shift (ns)           0.090 / 0.191 0.161 / 0.196
``clk_core`` skew / insertion, slow (ns)  0.576 / 2.468 0.467 / 2.395
``scan_clk`` skew / insertion, slow (ns)  0.576 / 2.507 0.484 / 2.435
clock-pin slew, typical (ps)              83.8          98.9
power at the workload (mW)                23.258        23.238
hold cells (% of cell area)               3.61          3.62
starting utilization (% of the L core)    52.36         52.41
synthesized cells                         46,918        47,046
``bench_pulse_cycles``                    58,404        58,404
========================================= ============= =============

The worst setup path is a RAM read into its output register
(``u_line_ram2.u_macro/A_DOUT[10]`` to ``u_line_ram2.read_data[10]``). At
the ECO stage's check the slow setup slack was -0.768 ns at 1.15 times
nominal RC (full-18: -0.504), and 28 drivers were resized against 12 in
full-18. Skew is smaller than in release 1.2 and the clock-pin slew
larger. We did not trace either change to a cause.

What was not run: the kit's extra DRC rule groups, ``make release
RELEASE=1.3`` from another folder, and a second run to confirm that the ECO
stage repeats (full-20 and eco-19b agree, which is one such comparison).

Run views-7 was ``make views`` on full-20's database in its clone::

    PASS views: LEF, GDS labels and netlists agree, notch free, slow Liberty setup within 0.02 ns and clock-to-output from -0.05 to +0.02 ns of the database
    LEF PINS PASS: 100 pins equal to scripts/views/release_1.1_pins.txt, shapes included

Run faults-1.3 is in runs/own-faults.rst.

Run release-13 was ``signoff run signoff/palermo_peq.toml --release`` in the
project's folder at ``f21706c`` (documents after the release commit), with
the build folder on full-20's databases::

    SIGNOFF PASS palermo_peq: 30 passed; not applicable: frozen, rebuilt, levels, faults
