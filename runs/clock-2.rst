Clock leaves and upper levels (clock-2)
=======================================

The tree of place-5 (commit ``3cc0454``, ``make`` to global route at 8
threads) read later than full-5's at the same stage. With
``scripts/clock_report.tcl`` at the slow corner on placement parasitics,
clk_core went from 0.439 / 2.745 ns (full-5's ``4_cts.odb``) to
0.530 / 2.834 ns of skew and insertion. Full-5's routed figures were 0.534
and 2.599 ns, so this tree would have left little or nothing of the 0.6 and
2.7 ns limits.

Cause
-----

A scratch script listed every clock leaf buffer with the distance to its
farthest load. 146 of 943 leaves were over 150 um from a load (up to
418 um), most of them in a band at y = 790 to 809 um, along the lower edge of
the notch. The latest sinks (``u_lms_solver.seed_held[46]``,
``u_tap_ram.read_data[30]``, 2.82 to 2.83 ns) hung on such leaves. The
regrouping of commit ``14d3002`` moved the buffers one and two levels above
the leaves but never the leaves.

With the leaves moved, the latest sinks ran through a level-2 buffer
(``clkbuf_5_25_0``) at (1055, 627) um that drove four branches at
(1380, 1331), (1133, 643), (1059, 291) and (628, 253) um, 0.331 pF, and
0.43 ns to the next stage. The regrouping capped each buffer at the
builder's own fanout (four at that level, for 128 loads on 32 buffers), so
every buffer was full and the last loads went wherever room was left.

Fix
---

In ``flow/clock_regroup.tcl``:

- each leaf buffer is first moved to the middle of its loads (FLW-0988), and
  the detailed placement after the repair legalizes it
- every buffer of a regrouped level may take up to eight loads, the kit's
  fanout limit

Trials reran only the tree step (``do-4_1_cts``, 4 threads) on place-5's
``3_place.odb``.

=================================== ========== ========== ==========
slow, placement RC                  place-5    leaves     leaves and
                                                          capacity
=================================== ========== ========== ==========
clk_core skew (func)                0.530 ns   0.558 ns   0.508 ns
clk_core insertion (func)           2.834 ns   2.822 ns   2.769 ns
scan_clk skew (shift)               0.530 ns              0.508 ns
scan_clk insertion (shift)          2.826 ns              2.761 ns
clk_core sinks over 2.70 ns         761        29         37
leaves with a load over 150 um      146        34
register branch delay buffers       2 kept     2 removed  2 removed
=================================== ========== ========== ==========

Both changes go into the next full run. Placement parasitics read the tree
later than the routed SPEF (full-5: 2.745 against 2.599 ns of insertion),
but they read its earliest sinks later too (2.307 against 2.065 ns), so the
skew at sign-off can come out higher than here. Not run on the trials:
routing, hold repair, the typical and fast corners.
