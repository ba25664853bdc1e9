full-17 and full-18: release 1.2
================================

Run full-17 was ``make signoff`` at 8 threads in a second checkout of the
repository (``git worktree``, outside the project's folder), started from the
tree step on run full-16's placement: synthesis to placement of ``5b58269``
are those of ``d139c37``, so full-16's results of those stages were copied
in and made newer than their sources. The checkout moved to ``2ac65f3``,
which removed the pending row of the power goal and changed documents only,
before the sign-off command ran.

::

    [INFO FLW-0951] 4 leaf buffers with a clock pin slew over 0.15 ns now sg13g2_buf_8
    [INFO FLW-0935] 23 clock gates fed by 13 buffers
    [INFO FLW-0909] core_clock, pass 2: ungated registers 2.233 to 2.573 ns, gated groups 2.165 to 2.409 ns, 15 gates, 6 delay buffers added
    ECO slow setup slack -0.5039
    SIGNOFF PASS palermo_peq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL scan_clk skew at slow, shift: 0.759 ns (limit 0.6 ns)

Every other own check passed. In shift the clk_smp registers took
``scan_clk`` at 1.747 to 2.007 ns, the clk_core registers at 1.931 to
2.507 ns and the clk_mom registers at 1.992 to 2.057 ns (arrivals of every
clock pin on the ECO database with its slow SPEF, read in two sessions, one
a mode). The clk_smp mux had the shorter sg13g2_dlygate4sd2_1 that tree-1
chose at placement, where a sg13g2_dlygate4sd3_1 had put the sample FIFO
words last; routed, the longer cell behind the clk_mom mux placed that tree
inside the clk_core range. So the ECO stage now gives the clk_smp mux's
scan delay the longer cell on the routed database (``27fb06f``).

Run full-18 was ``make signoff`` of ``27fb06f`` in the same checkout on
full-17's routed database: the final stage only streamed the GDS again,
and the ECO stage, the sign-off command and the own checks ran in full::

    [INFO FLW-0937] ECO: scan delay of the clk_smp mux now sg13g2_dlygate4sd3_1
    [INFO FLW-0966] ECO: 21 cells added or resized
    [INFO FLW-0967] ECO: 50 nets routed again
    SIGNOFF PASS palermo_peq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS scan_clk skew at slow, shift: 0.576 ns (limit 0.6 ns)

=============================== ================= ================= =================
figure                          full-16           full-17           full-18
=============================== ================= ================= =================
sign-off verdict                FAIL (clocks,     PASS, 28          PASS, 28
                                goals)
setup, slow, func               +0.196 ns         +0.152 ns         +0.152 ns
hold, worst                     +0.063 ns         +0.065 ns         +0.065 ns
clock-pin slew, typical         280.4 ps          83.8 ps           83.8 ps
clk_core skew / insertion, slow 0.709 / 2.586 ns  0.576 / 2.468 ns  0.576 / 2.468 ns
scan_clk skew / insertion, slow 0.709 / 2.624 ns  0.759 / 2.507 ns  0.576 / 2.507 ns
power at the workload           23.231 mW         23.258 mW         23.258 mW
hold cells                      3.78%             3.61%             3.61%
typical hold, func / shift      0.114 / 0.150 ns  0.090 / 0.191 ns  0.090 / 0.191 ns
=============================== ================= ================= =================

Power at the workload in full-18 (the default workload run, the whole run,
3,029,962.63 ns, the typical corner): 23.258 mW, 70,470.5 nJ. By kind:
clock tree 6.999 mW, flops 11.105 mW, combinational logic 4.477 mW, RAMs
0.677 mW; internal 16.193 mW, switching 7.052 mW, leakage 0.013 mW.
Release 1.1 drew 53.9 mW at the same workload (run full-12).

The lock is not applicable in the second checkout, because it has no
locked copy beside it. ``signoff lock`` passes in the project's folder, and
the ``--release`` run there on full-18's database compares it. ``make
views`` on full-18's database passed its check and held the LEF's pins to
release 1.1's (run views-6).

Not run: the kit's extra DRC rule groups, one ``make signoff`` of
``27fb06f`` from an empty folder, and ``make power-estimate`` on the routed
tree.
