repairs-1.3: dropped counts after a clk_mom reset
=================================================

Release 1.2's read-back of the gate FIFO after a ``clk_mom`` reset gave a
wrong dropped count in three cases. All three sit in
``peq_output_formatter`` and are repaired in ``f7a417b``. Each has a new
case of the bench that fails on the RTL of ``134c56e`` (release 1.2's
function) and passes after.

The "before" runs are the locked testbench, built by Verilator with the
command of ``tb/run_lanes.sh`` and ``134c56e``'s formatter in place of the
tree's, at LANES 1 (run tests-29-before). The "after" runs are the same
build of ``f7a417b`` at LANES 1, 2 and 3 (run tests-29-after). In run
tests-29-isolate each repair was taken out alone, at LANES 1.

Info word discarded behind its written header
---------------------------------------------

The formatter moves the dropped count into ``dropped_snapshot`` as a header
enters the FIFO, and the info word takes it from there. When the header
went in and the FIFO was then full, the info word waited in the output
queue. A ``clk_mom`` reset empties that queue, and the read-back sees only
words in the FIFO, so the count was lost. The same held for an info word
made while the formatter discarded.

Since the info word directly follows its header in the FIFO, a header that
is the last word read back always has its info word outside the FIFO. The
read-back now adds ``dropped_snapshot`` for it.

Case mom_info_queued fills the port's register and 15 FIFO slots with ID
replies, so that a line header with a dropped count of 1 takes the last
slot and its info word waits.

Shadow word through the reset
-----------------------------

``shadow_valid`` fell only when the taken count passed the shadow's
position by 1 to 15, but the reset exchange returns both counts to zero. A
second read-back then took the stale shadow at the old position in place of
the word in the FIFO (an info word with its count, or a header with its
events). The shadow now ends with the read-back, or at once when nothing
waits.

Case mom_second_reset fills the port's register and the FIFO with 17 ID
replies (the shadow keeps the first), clears them, writes a line whose info
word lands at the shadow's position, and clears it with a second reset.

Count of a taken header's info word
-----------------------------------

The read-back added the count of every info word from the taken count on.
An info word that is read back first belongs to a header that the moment
processor took, and the shadow can hold such a word too. An info word now
counts only when the word read back just before it was a header. The
shadow keeps whether its word was a header.

Case mom_header_taken lets ``gate_ready`` go high for two ``clk_smp``
cycles, five ``clk_mom`` edges, which take four ID replies and the header of
a line with a dropped count of 1. The info word then waits at ``gate_data``
when the reset comes. The model's ``take_output`` and the case builder's
``take()`` are new for this case. The bench's log shows 13 words taken in
the case at each lane count, four replies and one header before the reset
and the eight words after it, so each window held exactly five edges.

Results
-------

::

    before  case mom_info_queued: pulse 2 line info 00559110, expected 01559110 with up to 0 more dropped
    before  case mom_second_reset: pulse 2 line info 005c0710, expected 015c0710 with up to 0 more dropped
    before  case mom_header_taken: pulse 2 line info 01c8db10, expected 00c8db10 with up to 0 more dropped
    after   +test=mom_info_queued,mom_second_reset,mom_header_taken: BENCH PASS (LANES 1, 2 and 3)

=================== =============== ============== ============ ============== ===============
case                ``134c56e``     ``f7a417b``    repair 1 out repair 2 out   repair 3 out
=================== =============== ============== ============ ============== ===============
mom_info_queued     fails (count 0) passes         fails        passes         passes
mom_second_reset    fails (count 0) passes         passes       fails          passes
mom_header_taken    fails (count 1) passes         passes       passes         fails
=================== =============== ============== ============ ============== ===============

``make_cases --check`` gives 78 files that match, so every committed case
keeps its output, and the model's unit tests pass (38). Every bench run
that ``design.json`` lists passes at LANES 1 with the new cases in the
``resets`` run (run regression-29, Verilator build as above).
``tb/run_lanes.sh`` passes every run at LANES 2 (``pulse_cycles`` 41,785)
and all but one at LANES 3 (``pulse_cycles`` 37,689).

``signoff run signoff/palermo_peq.toml -j 4 --only
lock,design,bench,coverage,mutants`` on ``f7a417b`` (run bench-29) passed
its five checks: bench 18 of 18, lines 100% and branches 99.40%, mutants
28 of 30 and 18 of 20 with release 1.2's four survivors (16, 17, 97, 108).
The uncovered branches of the formatter are the wait of an info word for
room in the output queue and a count that saturates at 255. Run full-20's
sign-off gave the same figures.

What failed or was not run
--------------------------

- At LANES 3, case mom_full fails on ``f7a417b`` and in the same way on
  ``134c56e``'s formatter ("line header 02962004, expected 02942010"): a
  line of 4 gates comes where the case expects pulse 2's 16. The likely
  cause, read from the case and not traced in a waveform, is that pulse 0
  has an 8-word burst while the case builder's timing estimate takes every
  solve as a 64-word one, so at three lanes the solve ends before the last
  of the four bursts meant to be dropped, and that burst opens. The case
  stays as it is and is listed as a miss.
- No case reaches a restored count that saturates at 255, or a header whose
  events a stale shadow would have replaced.
- A ``take()`` window holds a sixth ``clk_mom`` edge about once in 2,000.
  The case would then pass on either RTL, which the bench's word count
  shows.
