Third full pass (full-3)
========================

Run full-3 is one ``make signoff`` from a clean checkout of commit
``76023ce``, at 8 threads: the flow to GDS, the ECO stage, the sign-off
command in both modes at every corner, and the own checks. A trial pass of
commit ``5aa25a0`` (flow to GDS, then the ECO stage of ``76023ce`` and a
sign-off preview of slack, electrical, clocks and IR on its database) came
first and decided the ECO stage.

Changes since full-2
--------------------

- RTL: the solver's operand select reads a one-hot copy of ``slot_group``
  through an AND-OR tree, with the assertion ``slot_select_onehot`` that the
  copy follows the count (reason: full-2 setup, -0.881 ns from
  ``slot_group`` to ``mac_operand_a``). Synthesis gives 46,013 cells against
  45,958. The bench passed 18 of 18 items and the lane regression both lane
  counts.
- Wire RC per corner (``flow/layer_rc.tcl``): every flow stage times the
  slow corner at 1.11 and the fast corner at 0.89 times the platform's
  nominal values, as sign-off extracts them.
- The core reset synchronizer and the two gates behind it move to the
  centroid of the 4,226 reset pins before the placed netlist is buffered
  (``flow/reset_place.tcl``).
- The RAM grid's Metal5 stripes are 4 um every 10 um instead of 2 um every
  20 um.
- The ECO stage runs in a flow variant of its own (``eco``): extraction at
  1.11 and 0.89 times nominal RC, one session a corner for the misses, a
  ``sg13g2_buf_8`` beside the driver of each net that misses slew or
  capacitance and of each net of 150 um or more that ends a missed setup
  path, routing of the changed nets, then the flow's final report and GDS
  again. Sign-off reads ``eco/6_final.odb`` and ``eco/6_final.gds``.
- The bench checks the gate port's drain rate, which kills mutant 22.

Trial pass
----------

=========================================== ============== ==============
figure                                      full-2         trial
=========================================== ============== ==============
placed clk_core WNS / TNS (slow, own)       -0.044 / -0.110 -0.063 / -0.205
worst A_DOUT capture, placed                0.255 ns       0.239 ns
channel density, placed                     27.9%          28.3%
global route overflow, resources used       0, 27.78%      0, 28.20%
detailed route violations                   0              0
hold buffers after the tree                 1,388 (final)  1,260
flow time to GDS, 8 threads                 53 min         77 min
=========================================== ============== ==============

At 1.11 times nominal RC the routed trial missed setup by 0.519 ns and slew
or capacitance on 21 pins. Every miss was a long wire behind a small gate::

    _48509_ (a22oi_1) at (1146.7, 321.3) -> u_equalizer.sample[496]/D at (1185.1, 597.2)
        1    0.236    3.010    2.318   10.166 ^ _48509_/Y (sg13g2_a22oi_1)
    _54134_ (o21ai_1) at (614.4, 1069.7) -> u_lms_solver.mac_operand_a[1]/D at (1023.8, 1066.0)
        1    0.119    1.785    1.608   10.314 ^ _54134_/Y (sg13g2_o21ai_1)

The first runs round ``u_line_ram3``. ``repair_design`` on the extracted
database found 11 slew and 5 capacitance misses but inserted 2 buffers, and
with ``-max_wire_length 250`` it buffered 1,950 nets, so the ECO stage now
buffers the missing nets by name. On the trial it buffered 10 nets, routed
them again with 0 violations and 0 antenna faults after one round of antenna
repair (about 40 minutes in all), and the sign-off preview on that database
read::

    fail setup/func/slow_1p08V_125C: -0.36749 ns, u_lms_solver.in_rotate_read to u_lms_solver.mac_operand_a[1]; 5 of 13254 endpoints miss
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_mom_clock/X 16 (at most 8)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_ram2.u_macro/A_DOUT[27] 64.16 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 204.93 ps (at most 150), u_line_ram2.address_q[5]/CLK; 6 of 6416 pins over
    fail drop/VSS: 4.2385 % (at most 3), 50.9 mV at clkload40 (349.2, 230.19)
    fail drop/VDD: 5.2438 % (at most 3), 62.9 mV at u_line_ram0.u_macro_1796 (85.572, 226.683)

Recovery passed (+1.037 ns in the ECO stage's own slow session; no
sign-off recovery miss), and the slow-corner slew misses were gone. The path
buffers of ``76023ce`` were written after this preview for the remaining
setup misses, whose last nets are the long ones above.

Clock tree experiments
----------------------

The trial's tree reached clk_core registers from 2.620 to 3.485 ns at the
slow corner (own script, placement estimate). Five balancing buffers sit
between the root mux and the register tree, and the latest registers, beside
the tap RAM, hang on leaves whose level-7 parent stands 500 to 600 um away at
(861, 764), so their leaves see 0.69 ns of input slew. Two changes were tried
on the trial's placed database and dropped:

=============================================== ========== ==========
change                                          skew ns    insertion ns
=============================================== ========== ==========
none (trial)                                    0.865      3.485
clock gates at their sinks' centroid, far       0.781      3.467
leaves moved onto their registers
as above, and ``repair_clock_nets`` at 250 um   1.269      4.084
=============================================== ========== ==========

The first left the five balancing buffers in place, and the second added 187
repeaters that the tree builder had not balanced.

Run full-3
----------

The flow of ``76023ce`` repeated the trial's figures exactly (global route
28.20% with no overflow, 1,260 hold buffers after the tree, 0 route
violations, 0 antenna faults), as it should at a fixed thread count. The
ECO round saw the trial's misses and buffered 16 nets (10 for slew and
capacitance, 6 ending missed setup paths), routed 30 nets again and needed
one round of antenna repair (4 nets).

============ =================================== ===================================
check        full-2                              full-3
============ =================================== ===================================
setup        -0.881 ns, 31 endpoints             -0.028 ns, 2 endpoints
recovery     -0.173 ns, 9 endpoints              met
hold         met                                 met
electrical   27 slew, 6 capacitance (slow)       1 fanout (clock), 1 capacitance (slow)
clock slew   208.1 ps at typical, 1 pin          205.8 ps at typical, 6 pins
crossings    passed                              1 entry matches nothing
ir           3.67% VSS, 4.19% VDD                4.24% VSS, 5.24% VDD
drc          passed (4,882 s)                    not finished (one group over 2.5 h)
lvs, routing passed                              passed
============ =================================== ===================================

The remaining items, as the command printed them::

    fail setup/func/slow_1p08V_125C: -0.02826 ns, u_lms_solver.pipe_group[6] to u_lms_solver.g_result[0].weight_current[37]; 2 of 13254 endpoints miss, by 0.0557 ns in all
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_mom_clock/X 16 (at most 8)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_ram2.u_macro/A_DOUT[27] 64.16 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 205.82 ps (at most 150), u_line_ram2.address_q[5]/CLK; 6 of 6416 pins over
    fail synchroniser/u_sample_fifo.write_gray: u_gate_fifo.write_binary[4]: matches no crossing that an earlier entry has not taken
    fail drop/VSS: 4.2385 % (at most 3), 50.9 mV at clkload40 (349.2, 230.19)
    fail drop/VDD: 5.2439 % (at most 3), 62.9 mV at u_line_ram0.u_macro_1796 (85.572, 226.683)

Two further items failed only because ``signoff/pending`` still held the
recovery and slow slew rows of full-2, which nothing failed any more.

Own checks (scripts on ``eco/6_final.odb``):

=============================== ================== ==================
check                           full-2             full-3
=============================== ================== ==================
clk_core skew / insertion, slow 0.590 / 2.943 ns   0.687 / 3.044 ns
scan_clk skew / insertion, slow 0.590 / 3.414 ns   0.687 / 3.416 ns
skew, typical and fast          not recorded       0.482, 0.380 ns
hold cells, share of cell area  2.72%              2.73% (1,400 cells)
typical hold, func and shift    0.097, 0.097 ns    0.158, 0.209 ns
utilization of the L core       57.17%             57.35%
scan shift simulation           pass               timed out (300 s), see below
four-state simulation           pass               pass (synthesized and ECO netlists)
floorplan rules                 pass               pass
=============================== ================== ==================

The scan shift and four-state figures come from runs of the two scripts on
the full-3 ECO database beside the sign-off DRC, before ``make signoff``
reached them. The scan shift bench stopped at its 300 s time-out there,
which counts as a failure. The flow took 78 minutes and the ECO stage 40.

full-2's slow figures were read with nominal RC, full-3's with 1.11 times
nominal, which accounts for part of the rise in skew and insertion.

Diagnosis and next steps
------------------------

- Setup is now two endpoints behind the solver's tap fetch, the second
  binary-decoded select of the same kind as the one full-2 missed. A later
  commit gives it a one-hot copy as well.
- The fanout miss is a tree level that the tree builder left with 16 leaves
  on clk_mom. A later commit splits every clock net of more than eight loads
  after the tree (on the trial's tree, one net into two).
- The capacitance miss is 0.3% over at sign-off's extraction and within at
  the ECO round's, so the round now judges at 1.15 times nominal RC.
- The crossing entry ``u_gate_fifo.write_binary[4]`` named a flop that this
  synthesis no longer merges. Without it, ``signoff --only crossings`` on
  this database passes 5 of 5 items.
- Clock-pin slew and skew come from the leaves near the RAMs that hang on
  far level buffers (see the experiments above). Neither change tried on the
  tree served, so this stays open.
- The IR drop rose with the denser RAM grid, and the worst points sit in the
  halo just above line RAM0, so the RAM grid is not what limits it. The
  supplies meet the cells only through via stacks from TopMetal1 to the
  Metal1 rails, which is the next place to look.

The sign-off DRC did not finish. All rule groups but one ended by 04:19,
and the remaining group (``extra4``) had run for over 2.5 hours on one core
when the session ended and took the run with it, so ``make signoff`` never
printed its verdict and never reached its own checks. full-2's whole DRC
took 81 minutes. The verdict cannot be SIGNOFF PASS, because slack,
electrical and crossings failed, and the DRC is to be run again on its own
(``signoff run --only drc``) to learn whether the denser RAM grid slowed it.

Not run: the hand-off LEF with the L footprint and Liberty views per mode.
