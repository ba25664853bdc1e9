tree-1: skew and insertion of the gated tree
============================================

Tree trials t0 to t16 ran on run full-16's placement (``d139c37``, 23 clock
gates), each through the flow's tree step (``do-4_1_cts do-4_cts`` at four
threads) or, for development, by running the post-tree hook again on a copy
of the database taken right after the tree builder. Both ways gave the same
figures in three pairs (t8/t9, b1/t10, t15/t16). Figures are from
``make clock-report`` at the slow corner on placement parasitics, skew /
insertion in ns.

Causes
------

- The builder clusters the sinks of large nets only. In the trees of the
  smaller gates (stream decoder, output formatter, solver pipeline, line
  buffer) its level buffers drove six flops up to 880 um apart, for example
  ``clkbuf_4_6__f_u_stream_decoder.hold_clock fo 6 wire 222.9 fF reach
  783 um`` at 0.446 ns of slew. The regrouping treated only
  ``clkbuf_leaf_*`` buffers as leaves and never touched them.
- With two regrouped levels, a buffer of the solver staging tree three
  levels up drove 730 to 890 um of wire, and the staging flops came last
  (2.778 ns).
- Each gate sat at the centroid of its flops, so the sg13g2_slgcp_1 drove
  its root across up to 232 um. The staging gate took 0.412 ns from CLK to
  GCLK against about 0.17 ns for the others.
- The gate balance put each chain in while it was still measuring, which
  invalidated the feed net's wire estimate, so every gate measured later
  read early. The staging gate's CLK read 0.934 ns with 0.043 ns of slew in
  pass 1, against 1.201 ns and 0.430 ns measured afresh, and its flops moved
  from 2.213 to 2.731 ns for one sg13g2_buf_2. This was the overshoot that
  trial-25 put down to the chain buffer's delay.
- One feed buffer drove eight gates over 1,168 um, with 0.48 to 0.54 ns of
  slew at the gate FIFO gate's CLK pin, which sign-off holds as a clock pin.
- In shift, behind the clk_smp mux's sg13g2_dlygate4sd3_1, the sample FIFO
  words took ``scan_clk`` at 2.66 to 2.76 ns, last of all.

Trials
------

=========== ============================================ ============= ============= ============= =============
trial       change                                       clk_core func scan_clk      clk_smp       clk_mom
=========== ============================================ ============= ============= ============= =============
t0 (flow)   ``d139c37``                                  0.716 / 2.778 0.716 / 2.822 0.255 / 1.161 0.059 / 0.900
t1          every leaf, pins dealt out in all trees      0.618 / 2.755 0.618 / 2.798 0.267 / 1.183 0.057 / 0.901
t2          builder's clusters kept, four levels         0.625 / 2.691 0.650 / 2.758 0.267 / 1.183 0.057 / 0.901
t3          gate beside its root, smp delay sd2          0.500 / 2.626 0.519 / 2.670 0.269 / 1.190 0.057 / 0.901
t4          six levels, lone buffers centred             0.531 / 2.634 0.531 / 2.677 0.259 / 1.181 0.057 / 0.912
t5          t4 with four levels                          0.600 / 2.656 0.600 / 2.699 0.259 / 1.181 0.057 / 0.912
t6          every gate measured before padding           0.473 / 2.528 0.473 / 2.571 0.259 / 1.181 0.057 / 0.912
t8, t9      leaves sized by slew                         0.475 / 2.531 0.475 / 2.574 0.259 / 1.181 0.057 / 0.912
b1, t10     lone-buffer centring dropped                 0.309 / 2.433 0.364 / 2.515 0.268 / 1.189 0.057 / 0.901
t11         spread feed groups straight on the trunk     0.390 / 3.014 0.907 / 3.057 0.269 / 1.190 0.057 / 0.901
t12         second feed level at the gates               0.449 / 2.564 0.457 / 2.607 0.269 / 1.190 0.057 / 0.901
t13         t12 with gate roots centred                  0.597 / 2.725 0.617 / 2.768 0.253 / 1.174 0.057 / 0.901
t14         t12 with groups up to 600 um                 0.487 / 2.604 0.496 / 2.647 0.269 / 1.190 0.057 / 0.901
t15, t16    second feed level halfway                    0.342 / 2.437 0.377 / 2.515 0.268 / 1.189 0.057 / 0.901
=========== ============================================ ============= ============= ============= =============

t10 met skew and insertion, but its gate clock pins slewed 0.54 ns (slow)
and 0.51 ns (typical), so it was not taken. t16 is ``5b58269``.

===================================== =========================== ===========================
t0 against t16                        t0                          t16
===================================== =========================== ===========================
leaf clock pins, slow / typical       0.461 / 0.392 ns            0.130 / 0.088 ns
gate CLK pins, slow / typical         0.482 / 0.453 ns            0.130 / 0.121 ns
clock buffers in the trees            1,569                       1,547
feed buffers (sg13g2_buf_16)          3                           13
balance chain buffers                 70                          43
tree step's repair: setup, hold cells +0.110 ns, 1,583            +0.168 ns, 1,426
===================================== =========================== ===========================

The typical and fast corners also met both limits in both modes on t16.
Not measured here: routed figures and power, which run full-17 gives, and
the own hold scripts. In shift the latest sink is now in the clk_mom tree
(``u_gate_port.gate_data[1]``, 2.515 ns), behind its sg13g2_dlygate4sd3_1.
