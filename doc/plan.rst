palermo_peq plan
================

palermo_peq equalizes the chirp and droop of each magnetron pulse and
restores its phase before the range line goes to the moment processor. It
is one flat block in IHP SG13G2, built with OpenROAD-flow-scripts at 120 MHz,
with six SRAMs. The ports, registers and packets are in
``doc/interface.rst``.

Data flow
---------

- The sample port registers ``smp_valid`` and ``smp_data`` on ``clk_smp``
  and writes the sample FIFO (8 words, Gray pointers) into ``clk_core``.
- The stream decoder pops the FIFO, owns the framing and sends burst words
  to the capture unit, echo words to the line buffer and configuration words
  to the register file.
- The capture unit writes the burst into its window of the burst RAM and
  takes the phase of the reference sample with an iterative CORDIC, then
  the unit phasor e^-jφ, kept with the window.
- The LMS solver rotates the window by its phasor in place, runs the
  recorded number of epochs against the target, writes the solved taps and
  then the taps rotated by the phasor.
- The equalizer filters the line with the rotated taps and streams one gate
  every P cycles to the output formatter. Pulse n's line is equalized with
  pulse n's own rotated taps once the line is complete, during the next PRT,
  so each line is recohered with the phase of its own burst.
- The output formatter adds the headers, merges status replies and writes
  the gate FIFO (16 words) into ``clk_mom``, where the gate port drives
  ``gate_data``.

Solver and equalizer share one complex MAC array of ``LANES`` lanes. A pass
of 16 complex MACs takes P = ceil(16/LANES) cycles.

Arithmetic
----------

Samples, targets and phasors are Q1.15, taps in RAM are Q2.14 and the
solver's tap registers are Q2.22 (24 bits). Every value is a signed two's
complement integer. We write:

- ``rnd(v, s)`` for (v + 2^(s-1)) >> s, with an arithmetic shift,
- ``sat16(v)`` and ``sat24(v)`` for v clamped to the 16-bit or 24-bit range,
- ``cmul(a, b)`` for the exact complex product (ar·br - ai·bi, ar·bi + ai·br),
- ``conj(b)`` for (br, -bi).

Functions of a complex value act on each part. Sums of products are exact
(38 bits hold 16 products).

CORDIC
~~~~~~

The angle table, in binary angle (2^16 is one turn), is A = 8192, 4836,
2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 for i = 0 to 13. The
datapath is 18 bits, the angle 16 bits, wrapping.

Phase of the reference sample r = (rI, rQ):

- If rI < 0, start with x = -rI, y = -rQ, z = 32768, else x = rI, y = rQ,
  z = 0.
- For i = 0 to 13, with the old x and y on the right: if y >= 0 then
  x = x + (y >> i), y = y - (x >> i), z = z + A[i], else x = x - (y >> i),
  y = y + (x >> i), z = z - A[i].
- The phase φ is z.

Phasor p = e^-jφ:

- Start with x = 19896, y = 0 and θ = -φ as a signed 16-bit value. If
  θ > 16384 or θ < -16384, set x = -19896 and θ = θ - 32768, wrapping.
- For i = 0 to 13: if θ >= 0 then x = x - (y >> i), y = y + (x >> i),
  θ = θ - A[i], else x = x + (y >> i), y = y - (x >> i), θ = θ + A[i].
- p = (sat16(x), sat16(y)).

LMS solve
~~~~~~~~~

Let L be the burst length, d(n) the target words of the recorded bank and
E the recorded epochs (0 when the bank is not valid).

- Rotation in place: for n < L, x(n) = sat16(rnd(cmul(x(n), p), 15)).
- Seed: w_k = s_k · 2^8, where s is the seed set (the unit impulse is
  s_0 = 16384, other taps 0).
- The samples are numbered t = e·64 + n over the epochs. Filter pass F(t),
  with xe(m) = x(m) for 0 <= m < L and 0 otherwise:
  acc = Σ_k cmul(xe(n-k), w_k >> 8) for k = 0 to 15, where a negative
  n-k gives 0 (F treats samples before its own epoch as zero),
  y = sat16(rnd(acc, 14)), e(t) = sat16(d(n) - y).
- Update pass U(t), for n < L only: w_k = sat24(w_k + (cmul(e(t),
  conj(xe(n-k))) >> (8 + MU_SHIFT))), with the same zero rule for n-k. U(t)
  uses the samples of its own epoch even where it runs after the next
  epoch's F(0).
- F(t) uses the taps after every U(t') with t' <= t - 2. This is the
  delayed recurrence that the schedule below gives.
- Solved taps: s_k = sat16(rnd(w_k, 8)), written to set (pulse mod 4).
- Rotated taps: r_k = sat16(rnd(cmul(s_k, p), 15)), written to set
  4 + (pulse mod 4).

Equalizer
~~~~~~~~~

For gate g of a line with G gates, y(g) = sat16(rnd(Σ_k cmul(r_k, x(g-k)),
14)), with x(m) = 0 for m < 0.

LMS schedule
------------

The array interleaves the passes as F(t), U(t-1), F(t+1), U(t), so a
sample costs 2P cycles and an epoch of a full burst 128P. An epoch runs over
the stored words only. With a burst of L < 64 words the last sample's update
runs in a period of its own before the next epoch's first filter pass, and an
epoch takes 2P·L + P + 1 cycles. At one lane, run epoch-probe-1 measured
657 cycles for 20 words and 1,201 for 37, against 2,048 for a full burst. U(t) of sample t issues tap
group j at 3P + j after F(t) starts, and F(t+2) reads group j at 4P + j, so
the update path from operand issue to tap register may take at most P - 1
cycles. We build it to 5 cycles, so that every lane count meets the rule,
and the solver carries an assertion on it. F(t+1) never sees U(t).

F(t) and U(t-1) together read x(n) to x(n-16), so the delay line has 17
entries. The last U pass of the last epoch follows it alone.

Memory map
----------

=================== ============================== ===================================
RAM                 address                        word
=================== ============================== ===================================
u_line_ram0..3      line l gate g: RAM 2l +        {gate 2a+1, gate 2a}, each {I, Q}
                    (g >= 1024), word (g mod
                    1024) / 2
u_burst_ram         window w: 64w + n;             {I, Q}
                    target bank b: 128 + 64b + n
u_tap_ram           set s, word t: 8s + t          {tap 2t+1, tap 2t}, each {I, Q}
=================== ============================== ===================================

Units
-----

The units and their boundaries follow. Every store offers its clients the
same port: a client holds ``req``, ``we``, ``addr`` and ``wdata`` until
``gnt``, which the store drives in the same cycle. Read data comes with
``rvalid`` exactly 3 cycles after the granted cycle (address flops, RAM
clock, output flops).

===================== =====================================================
unit                  function
===================== =====================================================
peq_sample_port       ``smp_*`` registers, loss marking, sample FIFO write
peq_async_fifo        Gray-pointer FIFO with the reset exchange
peq_reset_exchange    one side of a FIFO's reset exchange
peq_stream_decoder    framing, pulse open and close, dropped words
peq_config_regs       registers, target writes, status requests
peq_scheduler         owner bits, pulse records, job order, seed choice
peq_capture           burst writes, reference sample, phasor per window
peq_cordic            vectoring and rotation, one micro-rotation a cycle
peq_lms_solver        rotation in place, epochs, tap writes
peq_equalizer         line filter
peq_mac_array         ``LANES`` instances of peq_mac_lane and the adder
peq_mac_lane          16x16 complex multiply in two stages
peq_burst_store       burst RAM arbiter
peq_line_buffer       echo writer and line RAM arbiter
peq_tap_store         tap RAM arbiter
peq_output_formatter  headers, flags, status queue, gate FIFO write
peq_gate_port         gate FIFO read, ``gate_*`` handshake
peq_clock_mux         functional or scan clock, at each domain's entry
peq_clock_gate        sg13g2_slgcp_1 with ``scan_en`` on its test enable
peq_sync              two-flop synchronizer
peq_reset_sync        reset synchronizer, bypassed by ``scan_mode``
peq_sram_512x64       line RAM wrapper
peq_sram_256x32       burst RAM wrapper
peq_sram_64x64        tap RAM wrapper
===================== =====================================================

Crossings and resets
--------------------

Only two FIFOs cross between clocks. The sample FIFO carries 35-bit words
(``smp_data`` and the loss mark) from ``clk_smp`` to ``clk_core`` in 8
entries, and the gate FIFO carries 36-bit words from ``clk_core`` to
``clk_mom`` in 16 entries. Both are ``peq_async_fifo``. Each side keeps a
binary pointer and a Gray pointer with one wrap bit, and the Gray pointer
crosses through a two-flop ``peq_sync``. The entries are flops written on the
write clock and read at the read pointer without a register, so the word at
the head is valid whenever ``empty`` is low. In the sample FIFO each entry
has its own clock gate, which opens only for a write to that entry, so a
write clocks one word and the entries need no load multiplexer. The gate
FIFO keeps one gate for its 16 entries, because 16 more gates fed from the
``clk_core`` trunk delayed the whole register tree (run full-15).

A write is decided by one flop, ``write_commit``, which samples ``write &
~full`` together with the word (``commit_data``). On the next edge that flop
alone steps the write pointer and opens the entries' clock gate, so a reset
that falls asynchronously into ``write`` or ``full`` lands on one side of the
decision and can never step the pointer over a word that was not written.
``full`` counts the committed word. The Gray pointer reaches the far side
through three more flops (``write_gray_published``), so a request that a
reset raises around a commit always arrives ahead of that commit's pointer
step, and the far side halts before it can read the word. This costs four
write-clock cycles of latency (the commit and three publishing flops) and
100 flops without a clock gate over both FIFOs.

The gate FIFO also counts the words that the gate port hands over
(``gate_valid`` and ``gate_ready`` high) in a Gray counter on ``clk_mom``,
which returns to ``clk_core`` through its own ``peq_sync``. A ``clk_mom``
reset clears the FIFO's pointers and the port's register, but the words stay
in the FIFO's memory, which is on ``clk_core``. Two cycles after the request
of such a reset arrives, the formatter takes the taken count as final and
reads back every word from there to the write count, one a cycle through a
read port of its own. It hands the event bits of each line header to the
next header, and sets ``OUTPUT_LOST`` if any word was not taken. An info
word's dropped count goes with them only when its header was read back just
before it. An info word read back first belongs to a header that was taken,
which reported its events. When a header is the last word read back, its
info word is still in the output queue or not yet made, and its count is
the one that the formatter kept when the header was written
(``dropped_snapshot``). FIFO writes wait until the read-back is done, at
most 17 cycles. At most 17 words wait between the formatter and
``gate_data``, so a write 16 words ahead of the taken count can reuse the
slot of the word in the port's register. That word's kind, event bits and
count are then kept in one shadow register until the taken count passes it
or the read-back ends, since the reset exchange returns both counts to
zero.
The count changes one bit per word, so a reset near a take counts that word
or not, and it is cleared only after the core side has acknowledged, at
least five ``clk_core`` cycles after it is read.

A side that is halted reports ``full`` or ``empty``, so the units on either
side need no gating of their own. Each side also gets its halted level as a
port (``read_side_reset`` on the write side, ``write_side_reset`` on the read
side). The sample port, the decoder, the formatter and the gate port use it
to mark, cut or discard, as the interface describes.

Reset exchange
~~~~~~~~~~~~~~

The pointers and their synchronizers carry no reset. A pointer cleared
asynchronously would jump by several bits while the far side samples it,
and the far side could read words that were never written. Instead each
side clears its own pointer on its own clock at a time when the far side is
known to have stopped. Each side holds one ``peq_reset_exchange``.

A side that is reset raises ``pending`` at once, which halts it. It then
runs a four-phase handshake with the far side:

========= ======= ======= ====================================== ==================================
state     pending request leaves when                            own pointer
========= ======= ======= ====================================== ==================================
idle      0       0       own reset asserted                     moves
wait      1       0       far acknowledge seen low               held
request   1       1       far acknowledge seen high              held
cleared   1       1       two cycles later, once own reset ended cleared on entry, then held at 0
========= ======= ======= ====================================== ==================================

The far side answers on its own clock. As soon as it sees the request it
halts, clears its own pointer and returns the request as its acknowledge one
cycle later. It clears again on every cycle that it sees the request, which
changes nothing because its pointer cannot move while it is halted. It stays
halted until it sees the request fall. Both sides can be in both roles at
once when both resets are asserted.

- A new request waits in the wait state for the acknowledge of the previous
  exchange to fall. Otherwise a stale acknowledge could let a side clear its
  pointer while the far side is running.
- The reset side leaves two cycles after it cleared its pointer. The request
  and the pointer reach the far side on separate paths that may differ by up
  to the 8.333 ns crossing bound, and the two cycles make sure that the far
  side samples the settled pointer before it sees the request fall.
- The reset side resumes as soon as its reset has ended and its exchange is
  done, without waiting for the far side to see the request fall. Its pointer
  is already zero, and the far side's pointer cannot jump again, because the
  far side stays halted until it sees the request fall.
- The acknowledge flop is cleared by its own side's reset, and nothing else
  in the exchange carries a reset. This gives every exchange flop a known
  value after the power-up reset, which the four-state simulation needs.
  The cost is that a side cannot acknowledge during its own reset, so when
  both resets of a FIFO overlap, both exchanges finish after the later
  release.

Timing and minimum lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let S be the period of the reset side and F that of the far side, and count
each synchronizer as three cycles (two flops and one for a metastable first
flop), plus up to one crossing bound of 8.333 ns per crossing. The request
rises within S and is acknowledged within 4F plus one bound. The reset side
sees the acknowledge within 3S plus one bound, and needs 2S more for the
lead. It leaves on the third edge after its own reset input rises, which is
when its reset synchronizer has released, if the exchange finished in time.
So a reset of length 3S + 4F + 16.7 ns lets the side accept a transfer on that
third edge.

============================ ======== ======== ========== ===============
reset (side)                 S        F        needed     minimum
============================ ======== ======== ========== ===============
``rst_smp_n`` (sample FIFO)  25 ns    8.333 ns 125 ns     200 ns
``rst_core_n`` (sample FIFO) 8.333 ns 25 ns    142 ns     200 ns
``rst_core_n`` (gate FIFO)   8.333 ns 10 ns    82 ns      200 ns
``rst_mom_n`` (gate FIFO)    10 ns    8.333 ns 80 ns      160 ns
============================ ======== ======== ========== ===============

The minimum lengths of the interface therefore hold. They also cover the
three cycles that the far side's synchronizers need to forget an earlier
request. After the release the far side needs up to 3F plus one bound to see
the request fall:

- after ``rst_core_n`` alone, the sample port resumes within five
  ``clk_smp`` cycles,
- after ``rst_mom_n`` alone, the formatter sees the release within 12
  ``clk_core`` cycles,
- when ``rst_core_n`` and ``rst_smp_n`` overlap, the acknowledges wait for
  both releases, and the sample port resumes within ten ``clk_smp`` cycles
  of the later one.

A reset that comes while the previous exchange of the same FIFO is still in
its wait state finishes that much later. A reset shorter than its minimum
still completes the exchange.

Lane count
----------

The lane count sets the size of the MAC array and of the datapaths that feed
it. We synthesized the design at each accepted count, each in a flow variant
of its own (``make lanes-count``, ORFS synthesis with ``ABC_AREA=1``).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - logic
     - buffers
     - ties
     - logic area (um²)
   * - 1
     - 48,899
     - 37,025
     - 11,872
     - 2
     - 590,600
   * - 2
     - 97,540
     - 45,716
     - 51,822
     - 2
     - 698,662
   * - 3
     - 117,410
     - 55,374
     - 62,034
     - 2
     - 812,955

These are from the runs synthesis lanes1, lanes2 and lanes3 at commit
4b1bb23. The buffers are ABC's and the floorplan stage removes them, so the
logic count is the better guide. One lane is nearest the estimate of about
31,000 cells by either count, and ``LANES`` = 1 is the design's value in the
RTL and in the flow.

One lane gives the array half the rate of two, so the area saved costs PRF:

- The array is busy about 57,600 cycles a pulse, more than the 48,000 cycles
  of a 400 us PRT and less than the 60,000 of a 500 us PRT. One lane is
  therefore rated for 2 kHz, and two and three lanes for 2.5 kHz.
- The line takes 32,768 cycles after its last echo word, which arrives
  25,344 cycles after the first burst word, so at one lane the latency is
  about 58,400 cycles for every EPOCHS value. That is inside the one-lane
  limit of 60,000 cycles at 500 us, and could not meet 48,000 at 400 us.

Rated PRF and latency limit, from the interface, with the figures we
measured (full bursts and 2,048-gate lines, 12 epochs, ``gate_ready`` high):

.. list-table::
   :header-rows: 1

   * - LANES
     - rated PRF
     - PRT
     - latency limit (cycles)
     - measured ``pulse_cycles``
     - pulses dropped
   * - 1
     - 2 kHz
     - 500 us
     - 60,000
     - 58,404
     - 0 of 6
   * - 2
     - 2.5 kHz
     - 400 us
     - 48,000
     - 41,785
     - 0 of 7
   * - 3
     - 2.5 kHz
     - 400 us
     - 48,000
     - 37,689
     - 0 of 7
   * - 1, overload
     - (2.5 kHz)
     - 400 us
     - none
     - 111,937
     - 1 of 8

The one-lane rows are the bench's runs ``+test=workload`` and
``+test=workload +prt_us=400`` on the RTL of commit f7a417b (run
regression-29; the sign-off bench of run full-20 gives the same
``bench_pulse_cycles`` of 58,404). The two- and three-lane rows are ``bash
tb/run_lanes.sh`` on the same RTL, which runs every bench run with
``+prt_us=400``. Both workload runs passed there. At three lanes the
regression fails one case, mom_full, whose timing estimate does not hold at
that lane count (runs/repairs-1.3.rst). The overload run must drop: its one dropped
pulse sets ``PULSE_DROPPED`` on the next header with a count of 1 in the line
info word, and ``DROPPED`` reads 1. Its latency is measured but is no figure,
since one lane is not rated for 400 us.

Cycle and latency budget
~~~~~~~~~~~~~~~~~~~~~~~~

The budget follows the LMS schedule. With full bursts a solve of E epochs
takes 128P·E cycles and the closing pass P more (a shorter burst gives
shorter epochs, as above), and a line takes one gate every P cycles. The
rest of a pulse's work on the array is the in-place rotation, the seed and
tap transfers, the tap rotation, the headers and the pipeline drains. We
estimate it at about 250 cycles at every lane count, from the state sequences
of the solver and the equalizer. It has not been measured, and the rows that
include it are rounded to 100 cycles.

Latency runs from a pulse's first burst word at ``smp_data`` to the last gate
of its line at ``gate_data``, with full bursts and lines, 12 epochs and
``gate_ready`` high. Words arrive every 12 cycles, so the burst is complete
and its phasor valid about 800 cycles after the first word, and the line is
complete after 25,344 cycles (2,112 words). The equalizer starts at the later
of the line's completion and the end of the solve.

.. list-table::
   :header-rows: 1

   * - cycles of ``clk_core``
     - LANES 1
     - LANES 2
     - LANES 3
   * - pass, P
     - 16
     - 8
     - 6
   * - update deadline 4P, and path limit P - 1
     - 64 and 15
     - 32 and 7
     - 24 and 5
   * - epoch, 128P
     - 2,048
     - 1,024
     - 768
   * - solve of 12 epochs with the closing pass
     - 24,592
     - 12,296
     - 9,222
   * - line of 2,048 gates
     - 32,768
     - 16,384
     - 12,288
   * - array busy per pulse
     - 57,600
     - 28,900
     - 21,800
   * - solve ends, after the first burst word
     - 25,600
     - 13,300
     - 10,200
   * - line complete, after the first burst word
     - 25,344
     - 25,344
     - 25,344
   * - last gate leaves (latency)
     - 58,400
     - 41,800
     - 37,700
   * - highest PRF with the line inside its own PRT
     - 2.05 kHz
     - 2.87 kHz
     - 3.18 kHz
   * - PRF that the design is rated for
     - 2 kHz
     - 2.5 kHz
     - 2.5 kHz
   * - EPOCHS bound
     - 12
     - 24
     - 31

We checked the interface's EPOCHS bounds against this budget, with
``gate_ready`` high:

- Two lanes at 24 epochs. The solve ends about 25,600 cycles after the first
  burst word, just after the line is complete. The latency is about 42,000
  cycles and the array is busy about 41,200, which leaves about 6,000 cycles
  of a 400 us PRT for ``gate_ready`` low time.
- Three lanes at 31 epochs, the largest value of the 5-bit field. The solve
  ends about 24,800 cycles after the first burst word, before the line is
  complete, so the latency stays about 37,700 cycles and the array is busy
  about 36,300.
- One lane at 12 epochs. The latency of about 58,400 cycles fits a 500 us
  PRT, and 13 epochs (about 60,500) would not. No epoch count fits a 400 us
  PRT at one lane, so there the bound holds busy time inside a 500 us PRT.

Floorplan
---------

The block is an L. Its box is 1.5 times as wide as it is tall, and the DDC's
notch takes the upper-right 35% of the width and 45% of the height. The
outline is frozen: ``flow/outline.tcl`` holds the box and the notch corner
below, and ``flow/floorplan_size.tcl`` only checks that the netlist still
fills the L core to 52% within half a point (FLW-0998 otherwise). The
derivation is kept here. It used the netlist of commit 14d3002 at its
floorplan stage in run full-5.

Outline
~~~~~~~

We size the L's core so that standard cells and macros fill 52% of it. The
cells are counted as the floorplan stage will leave them.

============================================================ ============
area                                                         um²
============================================================ ============
standard cells, with ABC buffers (93,139 um²) removed        577,179
tie cells, one for every load                                24,175
scan flops, extra area over plain flops                      93,362
macros                                                       700,387
placed area                                                  1,395,103
============================================================ ============

Let H be the box height, so the width is 1.5H, and let the core margins be
m_x = 21 sites (10.08 um) and m_y = 3 rows (11.34 um). The notch is cut from
the core rectangle at its size in the box, so the L core is::

   A(H) = (1.5 H - 2 m_x) (H - 2 m_y) - (0.35 · 1.5 H) (0.45 H)
        = 1.26375 H² - (3 m_y + 2 m_x) H + 4 m_x m_y

Setting A(H) to 1,395,103 / 0.52 = 2,682,890 um² gives H = 1,478.51 um. We
round H up to whole rows (392 rows of 3.78 um) and the width up to whole
sites (4,631 sites of 0.48 um), and put the notch corner on the site and row
grid. The target then holds without more rows.

============================ ===============================================
quantity                     value
============================ ===============================================
box                          2,222.88 x 1,481.76 um (1.5 : 1), 3,293,776 um²
notch                        778.08 x 665.28 um (35.0% x 44.9%)
notch corner                 x = 1,444.80 um, y = 816.48 um
core margins                 10.08 um (21 sites), 11.34 um (3 rows)
L core                       2,696,304 um²
utilization over the L core  51.74% (14d3002), 51.77% (3cc0454, place-5)
============================ ===============================================

The box is inside the limit of 3,300,000 um² on the die area.

Macros
~~~~~~

Every signal pin of these RAMs is on the bottom edge of the macro, so R0
faces the pins down and MX faces them up. ``flow/macros.tcl`` finds the
macros by master and places them at these lower-left corners, derived from
the outline above.

================ =============================== ================= ======================= ===========
instance         macro                           size (um)         lower-left corner (um)  orientation
================ =============================== ================= ======================= ===========
u_line_ram0      RM_IHPSG13_1P_512x64_c2_bm_bist 784.48 x 191.34   (10.08, 11.34)          MX
u_line_ram1      RM_IHPSG13_1P_512x64_c2_bm_bist 784.48 x 191.34   (854.56, 11.34)         MX
u_line_ram2      RM_IHPSG13_1P_512x64_c2_bm_bist 784.48 x 191.34   (10.08, 362.68)         R0
u_line_ram3      RM_IHPSG13_1P_512x64_c2_bm_bist 784.48 x 191.34   (854.56, 362.68)        R0
u_burst_ram      RM_IHPSG13_1P_256x32_c2_bm_bist 416.64 x 118.78   (10.08, 1,355.42)       R0
u_tap_ram        RM_IHPSG13_1P_64x64_c2_bm_bist  784.48 x 64.36    (654.08, 1,409.84)      R0
================ =============================== ================= ======================= ===========

- The line RAMs stand in two rows of two against the left and bottom core
  edges. The lower row (line 0) is mirrored, so both rows face a channel of
  160 um between them, which opens to the right. Their halos are 10 um on
  the channel side and 40 um elsewhere.
- A 60 um gap between the two columns lets vertical wires and the clock
  reach the channel from above.
- The stack and its upper halo reach y = 594 um, which leaves about 210 um of
  rows between it and the notch keep-out.
- The burst RAM sits in the top-left corner and the tap RAM at the inner
  corner of the arm, against the notch keep-out. Both are flush with the top
  edge, face their pins down and keep 40 um halos.
- The kit LEF obstructs Metal1 to Metal3 over the whole macro and Metal4 over
  about 44% of it, so most wires that cross a RAM use Metal5.

Line RAM channel
~~~~~~~~~~~~~~~~

The channel holds the wrapper flops of the four line RAMs, their tie cells
and the hold cells at their inputs. The 160 um less the two 10 um halos leaves
140 um, in which 36 whole rows (136.08 um) are placed from y = 215.46 um.
Over the 1,628.96 um of the two columns and their gap this gives 221,669 um²
of rows, derived from ``flow/macros.tcl`` and ``flow/rows.tcl``.

Each line RAM wrapper registers the address (9 bits), the write data (64
bits), the enable and the write, and captures the read data (64 bits). That
is 139 flops a RAM, or 556 for the four. Synthesis merges the four wrappers'
write-data registers into one, because all four take the same data, so
the netlist keeps 364 (flow run base at commit 4b1bb23). Each of the 64
merged flops then drives ``A_DIN`` of all four line RAMs across the channel.

================================================================ =========== ===============
content of the channel, um²                                      RTL count   netlist, base
================================================================ =========== ===============
wrapper flops, sg13g2_sdfrbpq_1 (63.50 um²)                      35,308      23,115
ties on the tied RAM pins, 207 a RAM (byte masks, A_DLY, BIST)   6,009       6,009
ties on the reset pins of flops without reset                    3,977       2,584
hold cells at the 304 line RAM inputs, lower estimate            6,713       6,713
total                                                            52,007      38,421
share of the channel's rows                                      23.5%       17.3%
================================================================ =========== ===============

Notch and rows
~~~~~~~~~~~~~~

The notch keeps no shape of ours:

- A hard placement blockage covers the notch, widened by the core margins to
  start at x = 1,438.56 um and y = 805.14 um, so that it also covers the
  strip between the notch and the rows.
- Routing obstructions on Metal1 to TopMetal1 cover the notch, which also
  keeps the supply straps out.
- ``flow/rows.tcl`` cuts every row out of the widened notch and out of each
  macro with its halo, and drops pieces shorter than 10 sites.

Signals are routed on Metal2 to Metal5, with Metal1 inside the cells.
TopMetal1 carries the supply and TopMetal2 is left to the chip.

Pins
~~~~

``flow/pins.tcl`` places the pins by interface and edge, on tracks, with
each pin's centre half a pin length (0.4 um) inside its edge. The positions
are derived from the outline of run base.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position (um)
   * - left
     - ``clk_core``
     - Metal3
     - y = 816.48, the height of the junction of the two legs
   * - left
     - ``scan_clk``
     - Metal3
     - y = 796.32
   * - left
     - ``rst_core_n``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - Metal3
     - y = 836.6 to 926.5, 5 um pitch
   * - notch, upright edge at x = 1,444.80
     - ``clk_smp``, ``rst_smp_n``, ``smp_valid``, ``smp_data[15:0]``
     - Metal3
     - y = 822.4 to 894.6, 4 um pitch
   * - notch, level edge at y = 816.48
     - ``smp_data[33:16]``
     - Metal2
     - x = 1,454.9 to 1,522.6, 4 um pitch
   * - bottom
     - ``gate_data[17:0]``, ``gate_valid``, ``clk_mom``, ``rst_mom_n``,
       ``gate_ready``, ``gate_data[35:18]``
     - Metal2
     - x = 1,837.0 to 2,070.7, 6 um pitch

The sample pins fan out from the inner corner of the notch. The gate pins are
centred between the right halo of the line RAMs (x = 1,679.04 um) and the
right edge, with ``clk_mom`` in the middle of the group. The line RAMs are
flush with the left edge below the junction, so no pin on that edge sits
lower than ``scan_clk``.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds one grid for the core and one over each RAM:

- Metal1 rails, 0.44 um wide, follow the rows.
- TopMetal1 straps run vertically over the whole L, 2.2 um wide at a 75.6 um
  pitch. They are the block's VDD and VSS pins and drop to the rails through
  via stacks.
- Over each RAM, horizontal Metal5 stripes 2.0 um wide at a 20 um pitch cross
  the macro's Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and connect up
  to TopMetal1. ``VDD!`` and ``VDDARRAY!`` both join VDD.

There is no Metal5 over the logic. With this grid the sign-off ``ir`` check
read 0.045% on VSS and 0.052% on VDD in run full-9 (full-8: 0.059% and
0.048%), against 3% per rail.

Clocking
--------

Each functional clock enters through its own ``peq_clock_mux``, which selects
``scan_clk`` in shift. The clock-tree stage builds the trees with clusters of
8 sinks, which is the kit's fanout limit, and buffers at most 100 um apart.

For ``clk_core``:

- The pin is on the left edge at the height of the junction of the two legs.
- Before the tree is built, ``flow/cts_pre.tcl`` moves the mux
  ``u_core_clock_mux`` to the centroid of its sinks. The wire from the pin to
  the mux is then the trunk, and the tree grows from the middle of the
  registers.
- The RAM clock pins are taken out of the tree builder's sinks, which would
  otherwise put the macros on a tree of their own. After the tree is built,
  ``flow/cts_post.tcl`` gives each RAM a clock buffer of the same cell as the
  leaf buffer of its address flops, fed from the same net as that leaf buffer
  and placed at the RAM's clock pin. The RAM and the flops that drive it are
  then clocked at about the same time, which keeps fast-corner hold at the
  RAM inputs and slow-corner setup on the read path in one clock window.
- Timing repair runs after the tree in the same hook, once the constraints
  are read again with propagated clocks, because the port delays count from
  the mean clock arrival at the port registers.

``clk_smp`` and ``clk_mom`` have small trees from their own muxes, near the
sample port at the inner corner and near the gate port on the bottom edge.

At the slow corner every clock must keep its skew under 0.6 ns and its
insertion under 2.7 ns, in both modes. In shift ``scan_clk`` enters on the
left edge, 20 um below ``clk_core``, and reaches all three trees through the
muxes, so its skew over every flop must also stay under 0.6 ns. With the
muxes beside their ports, ``scan_clk`` runs about 1,450 um to the ``clk_smp``
mux and about 2,700 um to the ``clk_mom`` mux (Manhattan distance), and the
two small trees are much shallower than that of ``clk_core``.
We plan root delay in front of the ``clk_smp`` and ``clk_mom`` trees, so that
their ``scan_clk`` arrival matches that of ``clk_core`` while their functional
insertion stays under 2.7 ns. The clock scripts do not add this delay yet,
and the project's clock report, which is to check skew and insertion per
clock and mode, is not written. Both are open.

Power
-----

Release 1.1 draws 53.9 mW on the sign-off workload (typical corner, run
full-12), and release 1.2 must draw at most 40.0 mW with the same
function, pins, outline and port timing. Runs power-1.1 and duty-1.1
(runs/power-1.1.rst) show where it goes:

================ ======= ===== ===============================================
kind             1.1     share lever
================ ======= ===== ===============================================
clock tree       27.3 mW 51%   smaller tree cells, fewer edges below gates
flops            21.4 mW 40%   clock gates, since the clock pin takes nearly
                               all of a flop's power
combinational    4.5 mW  8%    MAC operand isolation (2.9 mW in u_mac_array)
RAMs             0.7 mW  1%    none
================ ======= ===== ===============================================

Every one of the 1,314 clock buffers is a sg13g2_buf_16, and the 1,013
leaves drive 41 fF on average. Three quarters of the flop-cycles are idle,
and only four gates exist, two of which are open whenever their unit is
busy.

We take the levers in this order:

- Tree cells. sg13g2_buf_4 leaves, sg13g2_buf_8 above them, no dummy loads
  and a buffered trunk from the ``clk_core`` pin (runs/clock-3.rst). On
  release 1.0's placement this drew 58% less in the ranking estimate, with
  skew and insertion inside release 1.1's. If that share holds on the
  routed tree, the clock tree falls from 27.3 to about 11.5 mW.
- Clock gates. 23 gates cover 4,674 of the 6,456 flops of release 1.1's
  function (below). A gated
  flop's clock pin sees the gate's duty of the edges, and the leaves below
  it switch as rarely. The 1,798 ungated flops (MAC lanes, RAM wrappers,
  synchronizers, control) keep about 8 mW of flop power, and the gated ones
  should fall from about 13 to under 3 mW.
- Operand isolation and sizing. Only where the power of the chosen tree
  shows their worth.

That budget is about 11.5 + 11 + 4.5 + 0.7, or 28 mW, so 40.0 mW leaves
room for the estimates to be off by 40%. The first gated netlist after its
tree (trial-18, placement parasitics, runs/gating.rst) read 22.7 mW: 6.9 in
the clock tree, 10.7 in the flops, 4.4 in logic and 0.7 in the RAMs. So
operand isolation and sizing are not needed for the goal, and they wait
until a routed tree has been measured. The committed tree (trial-27) read
22.5 mW, and release 1.2's routed layout drew 23.258 mW at sign-off (run
full-18: clock tree 7.0, flops 11.1, logic 4.5, RAMs 0.7). Each trial is judged after the tree and
its repair (``4_cts.odb``) with the workload's activity (``make
power-estimate``), because the placed database clocks every flop from one
ideal net and shows no clock tree at all.

Clock gates
~~~~~~~~~~~

A gate opens on the OR of the loads of the banks behind it, and each bank
keeps its own enable inside its ``always_ff`` block, so a gate changes no
register's next state. A gate of flops with an asynchronous reset also
opens while that reset is asserted. No flop sits behind two gates: the
solver's and equalizer's busy condition is folded into the weight and tap
gates, which take the place of release 1.1's two bank gates.

==================== ===== ==================================================
gate                 flops opens on
==================== ===== ==================================================
solver weights       768   busy and a tap's seed or update load
gate FIFO words      576   a write
solver delay line    544   a line shift (release 1.1's gate)
equalizer samples    512   a gate start (release 1.1's gate)
equalizer taps       512   busy and a tap word read
solver staging       306   job, staged sample or target, seed word, error
sample FIFO words    280   a write to that word, one gate per word (8, ``clk_smp``)
equalizer queues     218   job, line word or result
configuration        186   a register write or read, a commit, a counted event
output formatter     178   a descriptor, the second slot or a reply
capture windows      160   a reference word or a phasor result
scheduler records    124   a pulse open or close, a line done, a solve grant
solver pipeline      100   the tap fetch or the result stage
stream decoder       96    a FIFO word, a taken word or a pulse open
CORDIC               68    start through rotation
line buffer          46    a held gate or a line report
==================== ===== ==================================================

A gate of its own for each bank (66 gates, run gating-1) left trees that
the tree builder could not balance (runs/gating.rst), because the trees
below the gates ran from 0.45 to 0.95 ns. With the banks of a unit sharing a
gate, the weights are clocked in about a fifth of the cycles rather than
1.3%, but the trees below the gates are larger and more alike.

A gate takes the place of a tree level, not a level of its own. By the
kit's Liberty a sg13g2_slgcp_1 takes 0.26 to 0.44 ns from CLK to GCLK at
the slow corner, and in clock-3 it took 0.18 to 0.28 ns into a sg13g2_buf_8
root, against 0.14 to 0.21 ns for a sg13g2_buf_8 level. Release 1.1 leaves
0.15 ns of insertion under 2.7 ns and 0.13 ns of skew under 0.6 ns, so a
gated branch may cost at most about one level more than the branch it
replaces. The buffered trunk gains 0.24 ns at the tree roots, which pays
for that. Each gate's enable must arrive before the gate's clock, which
comes earlier than the flops' clock by the tree below the gate. The enables
come from flops and a few gates of decode, and they are timed as gating
checks at sign-off. Before the tree, ``flow/cts_pre.tcl`` moves each gate to
the centroid of the clock pins that it drives and takes its clock pin out
of the tree, so that the builder builds each gated tree on its own and does
not line the register tree up with the deepest of them. After the tree,
``flow/gate_feed.tcl`` feeds the gates from the end of the clk_core trunk,
one sg13g2_buf_16 for each group of up to eight gates, with a second level
of sg13g2_buf_16 halfway to each part of a group spread over more than
400 um, and it moves each gate beside the root buffer of its own tree. It
then measures every gate and pads each gate whose flops come early with a
chain of sg13g2_buf_2 toward the middle of the ungated registers. The leaf
regrouping treats every tree buffer that drives only clock pins as a leaf,
also in the small gated trees that the builder left unclustered, and a
leaf whose clock pin slews over 0.15 ns at the slow corner becomes a
sg13g2_buf_8 (runs/tree-1.rst).

Spare cells
~~~~~~~~~~~

After global placement, ``flow/spare_cells.tcl`` places one spare cell for
every hundred cells of the placed netlist, in clusters of a sg13g2_nand2_2,
nor2_2, inv_4, buf_4, mux2_2 and a21oi_2, whose inputs are tied to a
sg13g2_tielo of the cluster. The clusters sit on a square grid over the
rows, all named ``spare_``, and are ``dont_touch``. There is no spare flop,
because a flop with its clock tied would be on no ``scan_clk`` chain and a
``dont_touch`` flop stops the tree builder, so a later change that needs a
flop comes as a functional ECO, as release 1.1 did. The floorplan rules,
the clock report, the hold-fixing area and the scan shift simulation leave
the prefix out and count it.

Timing budgets
--------------

Setup at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~

A ``clk_core`` path between two scan flops has this budget. The flop figures
are from the kit Liberty at 1.08 V and 125 C, with 0.1 ns clock slew, 0.15 ns
data slew and a 5 fF load.

======================================================== ==========
item                                                     ns
======================================================== ==========
clock period                                             8.333
setup uncertainty, 3% of the period                      -0.25
late derate of 5% on cells and nets, about               -0.42
clock-to-output, sg13g2_sdfrbpq_1                        -0.35
setup, sg13g2_sdfrbpq_1                                  -0.36
logic and wire                                           6.95
======================================================== ==========

The scan mux inside the flop costs about 0.18 ns of this against a plain
sg13g2_dfrbpq_1 (0.13 ns more setup and 0.04 ns more clock-to-output). That
leaves about 7 ns of logic and wire in each pipeline stage.

RAM read path
~~~~~~~~~~~~~

The 512x64's clock-to-``A_DOUT`` is 6.47 ns at the slow corner (kit Liberty,
0.11 ns clock slew, 5 fF), or 6.79 ns with the late derate. After 0.25 ns of
uncertainty and 0.36 ns of setup at the read flop, 0.93 ns is left for the
wire from ``A_DOUT`` to the flop and for any skew between the RAM's clock and
the flop's. The read flops must therefore sit in the channel at the
``A_DOUT`` pins. The 256x32 and 64x64 reads take 5.18 and 5.20 ns, which
leaves about 2.3 ns.

Hold fixing
~~~~~~~~~~~

Hold-fixing cells must stay under 10% of the standard-cell area, over all
corners and modes. At the floorplan the standard cells cover 706,250 um²
(590,614 + 23,711 + 91,925 um², flow run base at commit 4b1bb23, floorplan
stage), which gives a budget of about 70,600 um². The clock trees and repair
buffers will raise both the area and the budget, so the limit is judged on
the routed database, per corner and mode, by the project's hold-area script
(``scripts/hold_area.tcl``). In run full-9 the hold-fixing cells took 2.13%
of the standard-cell area (1,088 cells, 17,767 um²; full-8: 2.03%).

We expect most hold cells at the RAM inputs, because the kit's RAMs need
their inputs held long after the clock. The RAM's clock and its driving flop's
clock come from one net, so the delay to add at an input is the RAM's hold
time plus the 0.05 ns hold uncertainty, less the flop's clock-to-output with
the early derate.

.. list-table::
   :header-rows: 1

   * - corner
     - ``A_DIN`` hold, 512x64
     - ``A_ADDR`` hold
     - clock-to-output, early
     - delay to add at ``A_DIN``
     - delay to add at ``A_ADDR``
   * - slow, 1.08 V, 125 C
     - 1.03 ns
     - 0.89 ns
     - 0.32 ns
     - 0.76 ns
     - 0.62 ns
   * - typical, 1.20 V, 25 C
     - 0.63 ns
     - 0.55 ns
     - 0.21 ns
     - 0.46 ns
     - 0.39 ns
   * - fast, 1.32 V, -40 C
     - 0.40 ns
     - 0.36 ns
     - 0.15 ns
     - 0.30 ns
     - 0.27 ns

The RAM hold times are for rising data at 0.11 ns clock slew and 0.06 ns data
slew. The kit has its fast RAM model only at -55 C, so the fast row is an
estimate.

The slow corner sets the size. An sg13g2_dlygate4sd3_1 gives about 0.58 ns
there with the early derate, so each of the 352 data inputs needs one and a
buffer or a second delay cell (23.6 to 32.7 um²), each of the 50 address
inputs one delay cell (16.3 um²), and each of the 18 enable, write and read
inputs at most a buffer. Over the 420 RAM inputs that is about 9,200 to
12,400 um², or 13% to 18% of the budget, as an estimate. The 64 merged
write-data nets of the line RAMs each fan out to four RAMs, so their delay
cells go on the branches. The remaining 58,000 to 61,000 um² cover scan hops
and short functional paths. Each chain stays inside one clock domain, so no
hop crosses between trees in shift.

Verification notes
------------------

The sign-off mutants check draws 30 mutants over all modules and 20 in
control logic. With the bench of commit ee2b832, ``signoff run
signoff/palermo_peq.toml -j 4 --only mutants`` caught 27 of 30 and 18 of 20,
and five survived: 15, 16, 21, 92 and 109. Two of them showed only with
``clk_core`` stopped, which the interface did not describe. It now does
(section Stopped clocks), and the case ``clock_stop``, run by
``+test=resets_step,clock_stop``, tests it. At commit 798fbb9 the same
command catches 28 of 30 and 19 of 20, and the survivors are 15, 16 and 109.

- Survivor 21, ``rtl/peq_sample_port.sv:38``, ``valid_q`` stuck at 1 in
  ``valid_q && fifo_full``: the sample port marks a loss whenever the sample
  FIFO is full, also with no word dropped. With ``clk_core`` running at its
  rate the FIFO is never full outside a reset, which sets the mark anyway.
  The case stops ``clk_core`` and sends exactly 8 words, which fill the FIFO
  with none dropped; the mutant marks the next word and loses pulse 1.
- Survivor 92, ``rtl/peq_capture.sv:103``, the condition that loads
  ``pending_sample`` stuck at 1: the pending reference sample follows every
  later word until the CORDIC takes it. At the DDC's rate every reference is
  taken before the next word arrives. In the case the 8 words that waited
  during the stop reach the capture unit back to back, so pulse 1's
  reference at word 0 waits while the CORDIC works on pulse 0's at word 63,
  and three more burst words arrive meanwhile; the mutant gives pulse 1 the
  wrong phase.

The other three change nothing at any port or readable register. We list
them as equivalent, and no test claims them:

- Survivor 15, ``rtl/peq_clock_gate.sv:9``, pin SCE of the solver's bank
  clock gate (``u_lms_solver.u_bank_gate.u_gate``) stuck at 1. The gate then
  passes every ``clk_core`` edge to the 16 weight registers, not only edges
  after a cycle with ``busy | start``. A weight register loads only when its
  ``seed_load`` or ``update_load`` flop is set. ``seed_load`` follows
  ``seed_write``, which is high only in SEED and SOLVED_WRITE, and the state
  after each (EPOCH, TAP_ROTATE) is busy. ``update_load`` follows
  ``pipe_valid[3]`` in MODE_UPDATE or MODE_TAP, which are issued only in
  EPOCH and TAP_ROTATE, and DRAIN and TAP_DRAIN wait for the pipeline to
  empty, so the last such load falls in DRAIN or ROTATED_WRITE, both busy.
  The weights reset asynchronously. The extra edges therefore load nothing,
  and the mutant changes only clock activity. It is what ``scan_en`` high
  does at this pin, which functional mode holds low.
- Survivor 16, ``rtl/peq_sram_64x64.sv:20``, the tap RAM wrapper's
  ``enable_q`` not reset. It differs from the design only from the fall of
  the core reset to the next ``clk_core`` edge, where it keeps its old value
  while the design's is 0; after that edge both hold ``enable``, which is 0
  in reset. So the tap RAM makes at most one extra access, at that edge, and
  it is a read, because ``write_q`` is reset. Its data reach no output: the
  read-return pipelines ``solver_reading`` and ``equalizer_reading`` are
  reset at the same time, the equalizer loads taps only with
  ``equalizer_rvalid``, and the solver takes a seed from the RAM only with
  ``solver_rvalid`` (with no valid seed it takes the unit impulse).
- Survivor 109, ``rtl/peq_line_buffer.sv:108``, ``ram0_enable`` stuck at 1.
  Line RAM 0 then reads at ``line_addr`` in every cycle without a write. Its
  writes (``ram0_write``, address and data) do not change, so its contents
  do not either. ``line_rdata`` takes RAM 0's data only for reads granted on
  RAM 0, three cycles after the grant, and those reads are the design's own.
  The wrapper's output flop takes a read's data on the edge at which the
  macro makes the next access, so an extra read after it changes only data
  that nothing selects. The mutant changes the RAM's power, not its output.

The release 1.1 ECO (``SATURATED``) adds its tests as bench patches in
``eco/``, run on the patched copy by ``make eco-bench``. There the default
draw catches 28 of 30 and 19 of 20 with the same three survivors, and it
places no mutant in the new register's logic. Seven faults of that logic
written by hand in scratch copies (no saturation, I only, counting valid
instead of taken gates, both halves counted twice, no reset, writes taken,
0x7FFF only) each failed the bench, and none of them is kept in the
repository. A review draw of the patched copy with ``--seed 7`` (``signoff run
signoff/palermo_peq_eco.toml --only design,bench,mutants --seed 7``) caught
24 of 30 (80%) and 14 of 20 (70%), below the 85% bar for all modules, and all
12 survivors were in release 1.0 logic. One was a gap in the bench. The
solver case refused a single target commit, so ``REFUSED`` never passed 1
and ``refused[1]`` stuck at 0 (survivor 10, ``rtl/peq_config_regs.sv:161``)
went unseen. The 1.1 solver case now refuses two commits to bank 0 and reads
2, and the mutant fails run ``test=solver``. The same draw then catches 25 of
30 (83%) and 14 of 20, still below the bar, and the default draw is
unchanged (28 of 30, 19 of 20). The release 1.0 bench keeps the single
refusal, because ``tests/`` stays as released. The other 11 survivors
change nothing that the interface specifies, by the arguments below, which
were read from the RTL and not proved. No test claims them:

- Survivor 17, ``rtl/peq_clock_mux.sv:9``, ``scan_clk`` inverted at pin A1 of
  the ``clk_smp`` clock mux. A1 is selected only with ``scan_mode`` high. In
  shift the interface specifies only the chains, which exist only in the
  netlist (``scan_out`` is tied low in the RTL), and shift is entered and
  left with all three resets asserted.
- Survivor 20, ``rtl/peq_tap_store.sv:37``, ``ram_enable`` stuck at 1. The
  tap RAM reads at the equalizer's address in every idle cycle. Writes,
  grants and the read-return pipelines do not change, both clients take
  ``tap_rdata`` only with their own valid, and the wrapper's output flop
  takes a read's data on the edge of the next access, so an extra read
  changes only data that nothing selects.
- Survivor 22, ``rtl/peq_sram_64x64.sv:20``, is survivor 16 above.
- Survivor 25, ``rtl/peq_lms_solver.sv:568``, ``result_valid`` not reset. It
  loads ``pipe_valid[3]``, which the reset clears, so it is 0 after the first
  ``clk_core`` edge of the reset. Until then ``result_mode`` is reset to
  ``MODE_FILTER`` and the state is IDLE, so nothing reads it.
- Survivor 29, ``rtl/peq_equalizer.sv:236``, ``gates_left`` not updated at a
  gate start. A gate also needs a prefetched line word. A line of G gates
  fetches (G + 1) / 2 words and pops each once, the last one at the last
  gate, so no gate starts after it.
- Survivor 91, ``rtl/peq_equalizer.sv:220``, ``gate_final`` not reset. It is
  read only at a gate start, in RUN, and the accept that enters RUN loads it.
- Survivors 92 and 109, ``rtl/peq_lms_solver.sv:149``, ``job_seed_valid``
  and ``job_window`` loaded outside the accept. Their sources are the
  scheduler's record of the running job, which changes only at a grant, so
  they hold from the accept to FINISH. ``job_window`` is read only by the
  solver's burst requests and ``job_seed_valid`` only in SEED.
- Survivors 98 and 99, ``rtl/peq_output_formatter.sv:109``, ``burst_length``
  and ``phase`` loaded outside ``line_start``. They are read when the info
  word is taken, at least two cycles after ``line_start``, and their sources
  hold until the equalizer ends, after the last gate of that line.
- Survivor 108, ``rtl/peq_reset_exchange.sv:63``, the gate FIFO's core-side
  ``acknowledge`` not reset. With ``rst_mom_n`` ending inside ``rst_core_n``
  the ``clk_mom`` side finishes its exchange during the core reset, and the
  formatter stops discarding a few cycles earlier. A scratch bench, not kept,
  released ``rst_mom_n`` at 27 offsets from 200 ns before to 60 ns after
  ``rst_core_n`` and read on each of the first six ``clk_smp`` edges (162
  cases). The discarding always ended before the first word reached the
  formatter, and the mutant gave the same replies.

The same scratch bench showed a weakness of the design. When ``clk_mom``
stops before the gate FIFO's reset exchange has finished, the exchange waits
for it, and the formatter goes on discarding until ``clk_mom`` runs again. A
status reply to a read decoded in that time is lost, also for a read on the
fifth ``clk_smp`` edge after ``rst_core_n``, which the reset bounds accept.
With ``rst_mom_n`` ending inside ``rst_core_n``, a stop 0 to 40 ns after
``rst_core_n`` rises lost the reply, and after ``rst_mom_n`` alone a stop
within about 10 ns of its release did. Survivor 108 keeps the reply in the
first case. The RTL of both releases is frozen, so the interface now states
the limit (section Stopped clocks), and no bench run tests it.

Open items
----------

- The array overhead of about 250 cycles a pulse is an estimate.
- Hold margins in full-9 and full-11 (release 1.0, the same database)
  are 0.068 ns at the fast corner and 0.123 ns at the typical one, and
  slow ``clk_core`` insertion is 2.534 ns against 2.7 ns: all met,
  thinner than in full-8.
- A functional clock that stops during its FIFO's reset exchange keeps the
  far side discarding until it runs again, so output decoded meanwhile is
  lost. The interface states the limit, and no bench run tests it.
- The seed-7 review draw of mutants catches 25 of 30, below the 85% bar,
  with its survivors argued above and not proved.
- Release 1.2's tree misses skew and insertion by a little. With the gates
  fed from the trunk and padded (trial-27), clk_core reads 0.651 / 2.756 ns
  and scan_clk 0.733 / 2.879 ns after the tree step on placement
  parasitics, against 0.6 / 2.7 ns. The ungated register tree spreads by
  0.55 ns itself, and in shift the sample FIFO's words come last behind the
  clk_smp scan delay cell (runs/gating.rst).
- Survivor 97 of the gated RTL's draw (the staged target's load condition
  stuck at 1) is not caught by the locked bench. The burst RAM's read data
  holds the target word until the next read, which comes only after the
  period start that uses it, so the extra loads write the same word. That
  is argued from the RTL, not proved.
