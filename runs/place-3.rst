Placed timing
=============

Run ``place-4``, at commit ``4b1bb23``, and ``place-3``, on the same files
without the three fixes below, placed the full design
at one lane on the L floorplan: scan flops in, clock gates in, 5% derates,
3% setup uncertainty, the slow corner (1.08 V, 125 C) with placement
parasitics and ideal clocks (``make place-report``, which writes
``placed_timing.txt``).

Before
------

The stock place stage repairs only slew, capacitance and fanout, and it
built its fanout trees from ``sg13g2_buf_1``. In ``place-3`` 1,986
endpoints failed::

    clock      setup WNS   setup TNS   (slow)     hold WNS (fast)
    clk_core      -5.754   -2377.215             -0.266
    clk_smp       -6.948      -6.948              0.168
    clk_mom       -6.667      -7.796              0.171

The worst path ran from ``u_output_formatter.out_count`` through about 14
levels of compare logic into the enable of 530 equalizer flops, 13.5 ns of
which about 6 ns was buffer tree. The groups that followed were the solver's
state decode into 657 weight flops (-2.98 ns) and its slot counter into the
delay line (-2.12 ns).

The clk_smp and clk_mom figures were paths from ``scan_in[0]`` and
``scan_in[1]`` into their chains' first flops, timed against clk_core
because the SDC gave every scan input that clock. One crossing,
``u_gate_fifo.write_binary[4]`` into the first synchronizer stage, was timed
as a clk_core to clk_mom path (-1.129 ns): synthesis had merged the top Gray
bit with the binary count, so the exception that started at ``write_gray``
missed it.

Fix
---

- Setup repair after detailed placement (``flow/place_repair.tcl``).
- Scan inputs and outputs timed on their chain's clock.
- Crossing bounds that end on the first synchronizer stages' D pins.

After
-----

``place-4``::

    clock      setup WNS   setup TNS   (slow)     hold WNS (fast)
    clk_core      -0.048      -0.362             -0.266
    clk_smp        7.334       0.000              0.168
    clk_mom        0.117       0.000              0.171

    line RAM     A_DOUT pins   worst slack   mean slack (slow)
    u_line_ram0.u_macro    64        0.365        0.750
    u_line_ram1.u_macro    64        0.826        0.954
    u_line_ram2.u_macro    64        0.355        0.733
    u_line_ram3.u_macro    64        0.842        0.972

    channel: 3123 cells, 58291 um2 of 220913 um2 of rows, density 26.4%

======================== =========== ==========
figure                   place-3     place-4
======================== =========== ==========
clk_core WNS (ns)        -5.754      -0.048
clk_core TNS (ns)        -2377.215   -0.362
failing endpoints        1,986       14
worst A_DOUT capture     not read    0.355 ns
channel density          not read    26.4%
utilization over the L   53.77%      53.77%
======================== =========== ==========

The placed clk_core WNS of -0.048 ns is inside the 0.42 ns allowed before
routing. Hold is not repaired before the clock tree, so the fast-corner
figure is for information. The floorplan rule script passed every rule but
``scan_chains`` on ``place-4``: the six core chains held 988, 988, 988, 988,
988 and 985 flops, and the rule allows one flop of difference. The stitching
script now splits the core flops evenly.

Not run here: timing with a built clock tree, and the worst paths after the
RTL changes that the ``place-3`` groups call for.

Caveat: ``place-3`` and ``place-4`` read the RTL from a working tree in
which the changes of commit ``3d50481`` were being made at the same time, so
their netlists may hold part of them. Later runs were built from clean
checkouts of a commit. The placed figure of record is that of full-2
(runs/full-2.rst).
