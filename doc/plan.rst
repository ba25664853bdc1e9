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
  every P cycles to the output formatter.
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
sample costs 2P cycles and an epoch 128P. U(t) of sample t issues tap
group j at 3P + j after F(t) starts, and F(t+2) reads group j at 4P + j, so
the update path from operand issue to tap register may take at most P - 1
cycles. We build it to 5 cycles, so that every lane count meets the rule,
and the solver carries an assertion on it. F(t+1) never sees U(t).

F(t) and U(t-1) together read x(n) to x(n-16), so the delay line has 17
entries. The last U pass of the last epoch follows it alone.

Memory map
----------

=================== =========================== ===================================
RAM                 address                     word
=================== =========================== ===================================
u_line_ram0..3      line l gate g: RAM 2l +     {gate 2a+1, gate 2a}, each {I, Q}
                    (g >= 1024), word (g mod
                    1024) / 2
u_burst_ram         window w: 64w + n;          {I, Q}
                    target bank b: 128 + 64b + n
u_tap_ram           set s, word t: 8s + t       {tap 2t+1, tap 2t}, each {I, Q}
=================== =========================== ===================================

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
the head is valid whenever ``empty`` is low.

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
