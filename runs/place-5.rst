Tap word select at placement (place-5)
======================================

Runs full-4 and full-5 missed setup at the slow corner from
``u_lms_solver.word_count`` to ``seed_held``: the 8-to-1 select of the
rounded tap words, 64 bits wide, decoded its three count bits through a
string of ``sg13g2_buf_1`` fanout buffers. Commit ``f89e0b7`` gives the
select an eight-bit one-hot copy of the count (``word_select``), which
follows it on every count step, with the assertion ``word_select_onehot``
that the two agree. The box and notch were frozen at the same time
(``ab0193e``) at full-5's figures.

We synthesized and placed commit ``3cc0454`` (``make place NUM_CORES=8``,
16 minutes) and timed the placed database at the slow corner, ideal
clocks and placement parasitics, with a scratch script, against full-5's
``3_place.odb`` read the same way. ``scripts/placed_report.tcl`` gave the
whole-block figures.

Before, full-5's worst path from the count::

    u_lms_solver.word_count[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.422
    fanout5880/X (sg13g2_buf_1)  slew 0.576                      1.546
    fanout4734/X (sg13g2_buf_1)  slew 0.986                      2.552
    fanout4733 .. fanout4731 (sg13g2_buf_1)                      4.483
    u_lms_solver.seed_held[58]$_DFFE_PP_/D                       7.308   slack 0.387

After, no path from ``u_lms_solver.word_count`` is among the worst: the
worst path from any ``word_count`` register is the equalizer's own count
at 3.353 ns, and the worst path into ``seed_held`` starts at a weight
register and runs through the rounding carry (``weight[224]`` to
``seed_held[58]``, slack 0.324 ns).

================================= ============== ==============
figure (slow, placement RC)       full-5         3cc0454
================================= ============== ==============
from u_lms_solver.word_count      0.387 ns       over 3.353 ns
into seed_held                    0.349 ns       0.324 ns
clk_core WNS / TNS                -0.000 ns      -0.058 / -0.069 ns
floorplan utilization             51.74%         51.77%
================================= ============== ==============

The new worst placed path is a multiplier of the MAC lane
(``b_imag[3]`` to ``imag_imag_low[22]``, 3 endpoints). Placed slack is
not routed slack: full-5's count path lost 0.49 ns to the tree and the
routed wires, so the rounding paths into ``seed_held`` are the ones to
watch in the next run. The ECO round's resizing stays for them
(runs/full-5b.rst).
