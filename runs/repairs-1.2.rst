repairs-1.2: three reset and framing defects
============================================

Three defects of release 1.1's RTL, found at the ports and in the reset
crossings, are repaired in the tree that release 1.2 is built from
(``15febbe``, then ``d139c37``). Each has a case of the bench that fails on
the RTL of ``579216f`` (the tree before the repairs) and passes after. The
"before" runs below are the locked testbench built by the sign-off bench's
own Verilator command with ``579216f``'s ``rtl/`` in place of the tree's
(run tests-before); the "after" runs are ``signoff run ... --only
lock,design,bench,coverage,mutants`` on the tree (run bench-1.2).

Events lost when rst_mom_n clears the gate FIFO
-----------------------------------------------

With ``gate_ready`` low, a line packet waited in the gate FIFO and the gate
port's register, and ``rst_mom_n`` cleared it. The next header carried no
flag. The formatter cleared its sticky events and dropped count as the
header went into the FIFO, and only the words that it discarded itself set
``OUTPUT_LOST``.

The gate FIFO now counts the words taken at ``gate_data`` in a Gray counter
on ``clk_mom`` that returns to ``clk_core``. Two cycles after a ``clk_mom``
reset request arrives, the formatter reads back every word between the
taken count and the write count from the FIFO's memory, which is on
``clk_core`` and keeps its words through the clear, and hands the event bits
of each header and the dropped count of each info word to the next header,
with ``OUTPUT_LOST``. One shadow register keeps the word in the port's
register when a write 16 words ahead reuses its slot.

::

    before  case mom_waiting: pulse 1 after a clk_mom reset has flags 000, expected 900 plus at most 900
    before  case mom_dropped: pulse 9 after a clk_mom reset has flags 002, expected 142 plus at most 142
    after   run test=resets,mom_waiting,mom_dropped: BENCH PASS

The first repair kept a ledger of the headers in flight (eight entries of
events, dropped count and position). It passed the bench, but the netlist
filled 53.22% of the frozen L core at the floorplan (run full-14, FLW-0998),
against 52% within half a point. Variants measured at the floorplan:

============================================================ ===========
netlist                                                      utilization
============================================================ ===========
``579216f``, before the repairs (run full-13)                51.84%
repairs with the ledger (``15febbe``, run full-14)           53.22%
repairs without the ledger or the taken count                52.10%
repairs with the commit stage taken out                      52.96%
read-back in place of the ledger                             52.59%
read-back, and one clock gate for each FIFO word             52.08%
read-back, one gate for each sample FIFO word                52.36%
============================================================ ===========

The last row is ``d139c37``, release 1.2's netlist. A gate for each word
replaces one gate and a load multiplexer on each word flop (576 and 280
``sg13g2_mux2_1`` in the synthesized netlist of the two FIFOs), so a write
clocks one word. In the gate FIFO the 16 extra gates, fed from the
``clk_core`` trunk, delayed the whole register tree by 0.49 ns at the tree
step (run full-15: ungated registers 2.640 to 2.981 ns, gated groups up to
3.270 ns), so only the sample FIFO (8 gates on ``clk_smp``) keeps them.

The ledger left surviving mutant 91 (its dropped-count condition inverted),
which case mom_dropped then caught (BENCH FAIL with "pulse 9 line info
01483d10, expected 04483d10"). The ledger has since left the RTL.

Resynchronization ended inside a cut burst
------------------------------------------

After a loss inside a burst, a configuration or reserved word ended
resynchronization, and the rest of the burst opened a pulse with a short
burst and the phase of a late word. ``peq_stream_decoder`` now keeps
``resync_burst``, set when a burst word is dropped during resynchronization
and cleared on every cut, and a configuration or reserved word ends
resynchronization only while it is clear. The model follows the same rule,
and every committed case keeps its committed output (``make_cases.py
--check``: 66 files match). Case resync_cut holds the reset, clock-stop and
reserved-word variants.

::

    before  case resync_cut: pulse 2 flags 0c0, expected 0d0 (25 errors)
    after   run test=malformed,resync_cut: BENCH PASS

FIFO writes split by a reset assertion
--------------------------------------

``write & ~full`` in ``peq_async_fifo`` fell asynchronously when a reset
asserted (``valid_q`` in the sample port, ``out_count`` in the formatter,
``pending`` in the exchange), and the write pointer's flops and the memory
gate's latch each sampled it. No simulation can split a sampled signal, so
the structure is the evidence. Now ``write_commit`` alone samples the
decision, beside ``commit_data``, which samples the word. On the next edge
the pointer steps on ``write_commit`` and the word's clock gate opens on
``write_commit`` and the pointer, all of them flops of the write clock
without an asynchronous reset. A reset that falls near the sampling edge can
only make ``write_commit`` 0 or 1, and either way the pointer and the word
agree. The published pointer runs three flops behind, so a request raised by
such a reset reaches the far side at least one ``clk_core`` period (after the
8.333 ns crossing bound) ahead of the pointer step, and the far side halts
before it can read that word.

The crossings listing of the sign-off command shows the pointers that the
far side synchronizes (``crossings/crossings.tsv``, mode func):

=================================== ====================================== ============ ====
before (``579216f``, full-13 tree)  after (``d139c37``, full-16 tree)      to           bits
=================================== ====================================== ============ ====
``u_sample_fifo.write_gray``        ``u_sample_fifo.write_gray_published`` ``clk_core`` 4
``u_gate_fifo.write_gray``          ``u_gate_fifo.write_gray_published``   ``clk_mom``  5
(none)                              ``u_gate_fifo.g_taken.taken_gray``     ``clk_core`` 5
``u_sample_fifo.memory``, qualified the same                               ``clk_core`` 280
``u_gate_fifo.memory``, qualified   the same                               ``clk_mom``  560
=================================== ====================================== ============ ====

Before the repair the synchronized pointer was the flop that the write
enable stepped, beside the memory gate's latch that sampled the same enable.
After it, the synchronized pointer is three flops behind a pointer that
steps only on ``write_commit``. Both listings come from ``signoff run
--only crossings`` on each run's database after the tree (``4_cts.odb``),
with each commit's constraints and crossing list. On ``579216f`` the
listing also showed one unlisted crossing, ``u_sample_fifo.read_binary[3]``
into the read pointer's synchronizer (synthesis merged the top bits of the
binary and Gray counts, which the constraints note); release 1.1's final
netlist did not show it, and on ``d139c37`` the check passes (5 of 5).

What was not run or not shown:

- LANES 2 and 3 were run on the RTL only for the new cases, from copies of
  the tree with a different default, and LANES 2 only by the model for
  resync_cut.
- Case mom_full clears 17 waiting words with the header in the port's
  register, so the read-back takes the header from the shadow word. It
  fails with the shadow unused ("flags 102, expected 942"). An info word in
  the port's register (the shadow's dropped count) and a restored count that
  saturates at 255 are reached by no case.
- Mutants on ``d139c37`` with every new case: 28 of 30 and 18 of 20 caught.
  The survivors are 16 (the ``clk_smp`` mux's scan clock input stuck at 1,
  which no functional run reaches), 17 (``u_tap_ram.enable_q`` never reset),
  97 (the staged target's load condition stuck at 1) and 108
  (``u_line_buffer.ram0_enable`` stuck at 1), the last three from release
  1.0's logic and listed before.
