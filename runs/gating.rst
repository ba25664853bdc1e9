Clock gates of release 1.2 (gating-1, gating-2, trial-1 to trial-27)
====================================================================

Release 1.2 adds clock gates to the register banks that load on an
enable, from the RTL's own load conditions, so that the flops and the tree
below each gate see only the edges on which something loads. Every gate is
a ``peq_clock_gate`` (sg13g2_slgcp_1) with ``scan_en`` on its test enable.
The function is held to release 1.1 in two ways: the locked bench on the RTL,
and ``make equiv``, which proves the synthesized netlist against release
1.1's synthesized netlist register by register with the clock gates proved
as enables.

Two gate sets were built. Gating-1 gave almost every bank a gate of its own
(66 gates). Its trees could not be balanced, so gating-2 shares one gate
among the banks of a unit that load rarely (16 gates), and each bank keeps
its own enable inside.

RTL and equivalence
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - run
     - commit
     - result
     - note
   * - equiv-1
     - 65e433f
     - PASS 6 of 6 in 28 s
     - release 1.1's own final netlist against its synthesized one
   * - gating-1 a
     - not committed
     - synthesis stopped: ``$mem_v2`` unmapped
     - FIFO words written from 16 processes on 16 clocks
   * - gating-1 b
     - not committed
     - equiv ERROR: 1 of 6,457 registers undecided
     - ``u_scheduler.g_record[0].pulse[0]``
   * - gating-1 c
     - not committed
     - bench 8 of 18
     - reset never applied in RTL simulation (below)
   * - gating-1 d
     - not committed
     - equiv FAIL: 6 registers differ, 3 without a partner
     - renamed FIFO words matched to the wrong registers
   * - gating-1
     - f980150
     - equiv PASS 6 of 6, bench 18 of 18, coverage 100% / 99.65%, mutants 29 of 30 and 19 of 20
     - 66 gates
   * - gating-2
     - ef3efe7
     - equiv PASS 6 of 6 in 22 s, bench 18 of 18
     - 16 gates

What failed and why:

- A FIFO whose words each had a gate of its own wrote one array from 16
  processes on 16 clocks. Yosys keeps that as a memory with 16 write clocks,
  which its mapper leaves unmapped, and ``check -assert`` stopped synthesis.
  Words held in a generate block mapped, but renamed every word flop
  (``g_memory[13].word[10]`` for ``memory[13][10]``), and the equivalence
  run then matched six of them to the wrong partners. The FIFO memories,
  the reply queue and the scheduler's records now each sit behind one gate
  with release 1.1's single write process, so their flops keep 1.1's names.
- The RTL bench failed in 10 of 18 runs with wrong register reads
  (``status reply 1 is 01000000, expected 0100000c``). The bench starts with
  the resets low, and an ``always_ff`` block with an asynchronous reset
  applies it only on an edge of its clock or of the reset. A register behind
  a closed gate saw neither, so it kept its random start value. Every gate
  of reset flops now also opens while its reset is asserted
  (``peq_clock_gate`` takes ``reset_n``). The flops are in reset then, so
  nothing they hold changes, and the netlist proof passed with it.
- The scheduler's pulse record bit 0 equals its window, so synthesis
  reduces release 1.1's flop to one that can only clear. The proof left the
  gated form of it undecided. Under one gate with 1.1's write process it is
  proved.

Trees
-----

Trial-1 to trial-7 reran the tree step on one placement of gating-1's
netlist (variant trial1), and trial-9 to trial-18 on trial-8's placement of
gating-2's netlist. Skew and insertion are clk_core's in ``func`` at the
slow corner on placement parasitics, from ``scripts/clock_report.tcl``
where the line names both, or the sink range that the tree hook printed.
The limits are 0.6 and 2.7 ns, and release 1.1's tree read 0.388 /
2.736 ns at this stage (clock-3, base).

======== ========================================================= ===============
trial    tree                                                      skew /
                                                                   insertion ns
======== ========================================================= ===============
trial-1  66 gates, release 1.1's tree settings                     0.842 / 3.327
trial-2  trial-1 with sg13g2_buf_4 leaves                          0.842 / 3.325
trial-3  gates clustered in groups of 4 within 150 um              0.997 / 3.483
trial-4  trial-3 with ``-balance_levels``                          trial-3's
                                                                   database
trial-5  gates held out of the tree and hung on the register tree  1.552 / 3.324
         by our own taps (4 passes, 800 um reach)
trial-5b gates on a tree of their own, padded to the latest group  1.533 / 3.406
trial-7  builder's delay chains off, early gates padded            sinks 2.65
                                                                   to 3.50
trial-8  16 gates, the tree of clock-3 (tH)                        0.577 / 3.133
trial-9  trial-8 with each gate copied by region, at most 64 pins  sinks 2.77
         a copy (105 gates)                                        to 3.65
trial-10 trial-9 with the copies hung on the register tree by our  sinks 2.2
         own taps                                                  to 3.7
trial-11 trial-8 with ``-delay_buffer_derate 0``                   trial-8's
                                                                   figures
trial-13 trial-8 with the chain balance free to widen the spread   trial-8's
                                                                   figures
trial-14 copies of at most 8 pins (780), held by proxy flops in    sinks 2.25
         the tree step, each then put beside the leaf above it     to 3.23
trial-15 trial-14, or two levels up where the first is full        1.053 / 3.092
trial-17 trial-14 with each copy moved among its leaf and the      sinks 2.14
         four nets above it by measured arrival (2 passes)         to 3.27
trial-18 trial-8 with clock nets named apart from their buffers    0.577 / 3.133
trial-19 trial-8 with copies of at most 160 pins (40 gates)        sinks 2.38
                                                                   to 3.47
trial-20 trial-8 with repeaters every 400 um                       sinks 2.65
                                                                   to 3.22
trial-21 trial-17 with repeaters every 400 um                      sinks 1.80
                                                                   to 3.03
trial-22 trial-8 with every delay chain taken out, then delay in   0.934 / 3.052
         front of the earliest roots
trial-23 trial-22 with copies of at most 160 pins                  0.849 / 2.927
trial-24 trial-8, all chains out, early gates padded to the        groups 2.57
         ungated flops' middle (42 buffers)                        to 3.07
trial-25 gates held out of the tree, fed from the trunk's end by   groups 2.53
         three sg13g2_buf_16, padded by 0.08 ns steps              to 3.03
trial-26 trial-25 padded by 0.13 ns steps, short of the middle,    0.651 / 2.756
         then topped up
trial-27 trial-26 as committed in the flow                         0.651 / 2.756
======== ========================================================= ===============

The tree builder puts the gates' clock pins on a tree of their own beside
the register tree and balances the two by chains of delay buffers. With 66
gates whose own trees take from 0.45 ns (12 flops) to 0.95 ns (560 flops)
below the gate, that balance failed: in trial-1 the line descriptor's gate
hung behind eight delay buffers and its flops came at 2.75 ns past the edge,
while the tap gates had none and their flops came at 1.98 ns. Clustering the
gates (trial-3) and the level balance (trial-4) did not help. Our own
placement of the gates on the register tree (trial-5) and a tree of their
own with padding (trial-5b) could not find early enough nets within reach,
because the register tree itself spread by 0.67 ns with only 1,670 ungated
flops, and the latest gated groups came 0.5 ns after it.

Gating-2 shares one gate among a unit's rarely loaded banks, so that 16
gates drive larger and more alike trees, as release 1.1's four gates did.
With clock-3's tree (trial-8) skew passed, at 0.577 ns, but insertion read
3.133 ns in ``func`` and 3.176 ns in shift, and ``scan_clk`` skew 0.759 ns.
The paths show why: the builder put five delay buffers (0.6 ns) on the
register branch and three in front of the weight gate, to line both up with
gated trees that run up to 1.38 ns below their gates (the solver's staging
gate, whose 306 flops lie all over the solver). ``-delay_buffer_derate 0``
left every chain in place (trial-11), so they do not come from the
macro-to-register balance that this option scales, and a chain balance free
to widen the spread removed no more of them (trial-13), because the gated
groups behind no chain already came at 3.0 to 3.1 ns.

Copies of each gate by region should shorten those trees. With 105 copies
of at most 64 pins the builder's balance failed again (trial-9), and our taps
found no early enough nets within reach (trial-10). Copies of at most eight
pins stand in the place of a leaf buffer (trial-14 to trial-17): a proxy flop
holds each copy's place in the tree step, and afterwards the copy takes the
proxy's leaf or a net above it. Because the leaves' parents are full at the
kit's fanout limit of 8, a third of the copies stayed a level too low and
their flops came 0.4 to 0.6 ns late, while others came 0.4 ns early.

Measured on trial-18's database, the delay chains are 0.17 to 1.03 ns a
branch, and without them every clk_core group of flops would fall between
1.81 and 2.78 ns, the latest behind the solver's staging gate (2.45 to
2.78 ns, its 306 flops spread over the solver). Taking every chain out in
the tree hook (trial-22) did not give that: the hook's balance added three
delay buffers in front of gates, and the latest sink was a flop behind the
solver's pipeline gate at 3.05 ns, where the figures without chains put
that group at 2.03 to 2.19 ns. The cause was not found this time. Trial-24 took every chain out and
padded each early gate to the middle of the ungated flops, which then read
2.23 to 2.79 ns, and one gated group still came at 3.07 ns. With copies of at most 160 pins as well
(trial-23) insertion fell to 2.927 ns, with 0.849 ns of skew.

The delay chains also served as repeaters on long branches, so taking them
out did not take their delay out. What worked better was to keep the gates
away from the builder altogether (trial-25 to trial-27). The gates' clock
pins leave the tree in ``flow/cts_pre.tcl``, the builder builds the register
tree and each gated tree on its own, and ``flow/gate_feed.tcl`` then feeds
the gates from the end of the clk_core trunk through one sg13g2_buf_16 for
each group of up to eight gates. Every gate's clock then comes early, and
the gated flops came at 1.41 to 2.35 ns against 2.20 to 2.76 ns for the
ungated ones. A chain of sg13g2_buf_2 in front of each early gate brings its
flops toward the ungated flops' middle. With 0.08 ns assumed a buffer, the
chains overshot to 3.03 ns (trial-25). Taken at 0.13 ns, cut short of the
middle and topped up in a second pass (76 buffers), they left the gated
groups at 2.27 to 2.81 ns (trial-26). In the committed flow (trial-27) that
gives::

  clk_core   flops    6048     2.104     2.756     0.651   u_sample_fifo.read_gray[1] / u_lms_solver.seed_held[39]
  FAIL clk_core skew at slow, func: 0.651 ns (limit 0.6 ns)
  FAIL clk_core insertion at slow, func: 2.756 ns (limit 2.7 ns)
  FAIL scan_clk skew at slow, shift: 0.733 ns (limit 0.6 ns)
  FAIL scan_clk insertion at slow, shift: 2.879 ns (limit 2.7 ns)

Insertion is 0.38 ns lower than trial-8's and 0.056 ns over the limit on
placement parasitics, which read release 1.0's tree about 0.15 ns late
against its routed SPEF. The spread of the ungated register tree (0.55 ns)
takes most of the skew. In shift the sample FIFO's words now come last
(2.879 ns), behind their gate and the delay cell that the shift balance puts
on the clk_smp mux's scan input, so that delay cell must be tuned again.
``make power-estimate`` on trial-27's ``4_cts.odb`` (workload passed, all
163,804 pins annotated, typical corner, placement parasitics) read
22.506 mW: clock buffers 6.673, clock gates 0.035, flops 10.659, logic
4.450 and RAMs 0.676 mW, so the gate feed and its 76 delay buffers cost
nothing against trial-18's 22.744 mW. The leaves still reach 0.334 ns of
clock-pin slew on 197 fF. The flow takes trial-27's tree. Next: narrow the register tree itself, size
the leaves by load, and retune the shift delay cells.

Power of trial-18
-----------------

Trial-18 is trial-8's tree again, with the clock nets that the tree hook
creates named apart from their buffers, because Verilator refused a
netlist in which an instance and a net share a name, and so did the power
estimate of trial-8. ``make power-estimate`` on its ``4_cts.odb`` (workload
run passed, 163,840 of 163,840 pins annotated, typical corner, placement
parasitics) gave:

================ ============ ============ =========
kind             release 1.1  trial-18     change
                 (power-1.1)  (estimate)
================ ============ ============ =========
clock buffers    27.274 mW    6.933 mW     -75%
clock gates      0.015 mW     0.034 mW
clock muxes      0.022 mW     0.013 mW
flops            21.413 mW    10.660 mW    -50%
combinational    4.454 mW     4.429 mW     -1%
RAMs             0.676 mW     0.676 mW     0%
total            53.853 mW    22.744 mW    -58%
================ ============ ============ =========

The tree has 1,487 clock buffers, and levels 14 to 17 of clk_core, where
the leaves are, draw 5.5 of its 6.9 mW. u_mac_array keeps 5.8 mW (2.9 in
its flops, 2.9 in logic), the largest unit now, and the ungated RAM
wrapper flops keep about 2.5 mW. The estimate reads release 1.0's tree
0.24% above its routed sign-off figure (power-probe-1), but no routed tree
of release 1.2 has been measured, and routing, hold repair and the final
clock wires will add to it. The leaf table shows buf_4 leaves up to 197 fF
with a clock-pin slew of 0.334 ns on placement parasitics, over the
0.150 ns limit, so the leaves must be sized by their load before routing.

Global route of trial-18
------------------------

The flow's global route step on trial-18's tree (8 threads, 515 s) routed
48,519 nets with no overflow, Metal2 and Metal3 at 49% and 48% of their
resources. Its repair left setup at +0.163 ns against the flow's 0.3 ns
margin (19 endpoints inside the margin, such as
``u_line_ram2.read_data[9]``) and inserted 216 hold buffers, after which
hold met the 0.15 ns margin::

  final |  0 |  245 |  65 |  0 |  48 | +0.1% |  0.163 |  0.0 |  0.0 |  19 | u_line_ram2.read_data\[9\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 216 hold buffers.

So data timing is near closure with the gated netlist, and the clock tree's
insertion is what stands between it and detailed routing, which was not
started.

Not run
-------

No trial was routed. Only trial-18's power was estimated with the
workload's activity. The scratch estimate with the tool's default activity,
which ranked the other trials, does not show what a gate saves, because it
clocks every gated net at the full rate. Hold and setup after the tree were
not compared with release 1.1.
