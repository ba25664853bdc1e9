Clock tree cells and trunk (clock-3)
====================================

Release 1.1's clock network draws 27.3 mW of its 53.9 mW (run full-12), and
every one of its 1,314 clock buffers is a sg13g2_buf_16. This study chose
the tree's cells, trunk and delay chains for release 1.2. Every trial reran
only the tree step (``do-4_1_cts``, 4 threads) on release 1.0's
``3_place.odb`` of run full-12, in a scratch copy of the tree, so the four
clock gates of release 1.1 were in place and the 66 (later 16) of release
1.2 were not. Figures are at the slow corner with placement parasitics:
skew and insertion from ``scripts/clock_report.tcl`` as it stood at release
1.1, power from a scratch script that sums the typical-corner power of the
clock buffers with the tool's default activity. The power figures rank the
trials and are not the workload's.

Results
-------

======= ======================================================= ======== =============== ===============
trial   change                                                  clock mW clk_core skew / scan_clk skew /
                                                                         insertion ns    insertion ns
======= ======================================================= ======== =============== ===============
base    release 1.1's settings, every tree cell sg13g2_buf_16   17.18    0.388 / 2.736   0.388 / 2.728
tA      sg13g2_buf_4 leaves                                     10.29    0.454 / 2.797   0.454 / 2.790
tB      sg13g2_buf_2 leaves, sg13g2_buf_4 and _8 tree           8.33     0.568 / 3.003   0.568 / 2.995
tC      tA with the trunk, scan split and RAMs on leaves        10.25    0.563 / 2.675   0.563 / 2.719
tD      tC with leaves for hung flops and a chain balance       10.37    0.430 / 2.668   0.430 / 2.711
tE      tD, repeaters every 400 um, no dummy loads              8.24     0.485 / 2.423   0.519 / 2.501
tF      200 um again, sg13g2_buf_8 above the leaves             7.34     0.359 / 2.603   0.359 / 2.647
tG      tF with buffer delay cells, 300 um                      7.08     0.753 / 2.761   0.753 / 2.805
tH      tF with sg13g2_buf_8 delay buffers (taken)              7.29     0.370 / 2.607   0.370 / 2.651
======= ======================================================= ======== =============== ===============

The clock figure sums clock buffers, leaf buffers and the builder's dummy
loads. tH draws 58% less than the base tree and keeps skew and insertion
inside the base's.

Cause and fix
-------------

- Leaves. A sg13g2_buf_4 clocks eight flops in 0.18 ns with a slew under
  0.1 ns, while a sg13g2_buf_2 took 0.35 ns with a 0.33 ns slew (tB), so the
  leaves are sg13g2_buf_4.
- Tree. Every buffer above the leaves and every delay buffer becomes a
  sg13g2_buf_8. That costs about 0.14 ns on the register branch, which the
  chain balance recovers. sg13g2_buf_4 above the leaves would have saved
  0.46 mW more but left shift insertion at 2.732 ns.
- Trunk. The port wire and the clock mux took 0.83 ns, because the mux saw
  a 0.44 ns input slew and drove both tree roots. After the tree is built,
  the ``clk_core`` mux moves back beside its pin and two sg13g2_buf_16 drive
  the 546 um trunk, so the roots are reached at 0.59 ns. The mux takes
  ``scan_clk`` straight from the port, because shift would otherwise be a
  port buffer later than ``func``.
- RAMs. Each RAM clock pin joins the leaf of its address flops, or a
  sibling leaf with room, in place of a buffer of its own. In tA that buffer
  made a feed net of nine loads, and the fanout split then put a level over
  the whole branch that held the latest sink (2.797 ns).
- Hung flops. The builder hung 36 flops straight on level buffers, one leaf
  delay (0.17 ns) before the rest. They now get a sg13g2_buf_4 leaf each.
- Repeaters. 300 and 400 um between repeaters left branch points
  unbuffered and spread the register tree by 0.75 and 0.41 ns, against
  0.31 ns at 200 um, so the distance stays at 200 um.
- Dummy loads. The builder's 433 dummy loads cost 0.79 mW of their own and
  0.69 mW on the leaf nets, with no visible gain in skew, so they are left
  out.
- Delay chains. The builder's chains balance the register tree against the
  gated trees, but the later steps change each tree by a different amount.
  The register branch trim of release 1.0 (FLW-0997) is replaced by a
  balance that takes a delay buffer out of the chain above the latest sinks,
  or puts one in front of the gate above the earliest sinks, one buffer at
  a time while the spread narrows. In tH it removed 4 of 14 and added one.

With the four gates of release 1.1, a sg13g2_slgcp_1 took 0.18 to 0.28 ns
into a sg13g2_buf_8 root, against 0.14 to 0.21 ns for a sg13g2_buf_8 level,
so a gate cost up to 0.1 ns over the level that it replaces. The four gated
branches added 0.004 ns of insertion and 0.057 ns of skew (0.313 ns for the
registers alone).

Not run
-------

No trial was routed or extracted, and hold and setup after the tree were
not compared with release 1.1. ``u_line_ram3.u_macro/A_CLK`` reads 0.158 ns
of slew in tF to tH on placement parasitics, the only clock pin over
0.150 ns. Nothing in this study ran with the gates of release 1.2, whose
trials are in runs/gating.rst.
