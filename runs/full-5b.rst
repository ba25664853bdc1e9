ECO resize on the full-5 database (full-5b)
===========================================

Run full-5 missed setup at the slow corner by 0.105 ns on two endpoints,
from ``u_lms_solver.word_count[0]`` to ``seed_held[54]``. The path ran
through ``sg13g2_buf_1`` fanout buffers with output slews near 1 ns, and
the ECO round of that commit could only add buffers beside a driver.
Commit ``2c2d744`` lets the round swap combinational cells on missed setup
paths whose output slew is over 0.3 ns to the next larger drive, for up to
three rounds (``FLW-0969``).

We ran ``make eco NUM_CORES=8`` of commit ``d02ab23`` on full-5's routed
database (``base/6_final.odb``), 46 minutes, and read the result with
``flow/eco_check.tcl`` at the slow corner on the round's own SPEF at 1.11
times nominal RC. The sign-off command was not run on this database.

The round's lines::

    [INFO FLW-0960] ECO: setup -0.8246 ns at slow, hold 0.0709 ns at fast, 28 slew and capacitance misses
    [INFO FLW-0969] ECO: 36 drivers on missed paths resized
    [INFO FLW-0983] ECO: 16 nets buffered beside their drivers
    [INFO FLW-0966] ECO: 52 cells added or resized
    [INFO FLW-0967] ECO: 92 nets routed again

====================================== ============== ==============
figure                                 full-5         full-5b
====================================== ============== ==============
setup at slow, 1.11 x RC               -0.105 ns      +0.136 ns
                                       (sign-off)     (eco_check)
slew / capacitance misses at slow      0 / 0          0 / 0
====================================== ============== ==============

The resize closes the path with margin, so it stays in the round, where it
acts only on missed paths. The miss is fixed at its cause in the RTL as
well (commit ``f89e0b7``, a one-hot copy of the word count for the select).
Not run on full-5b: sign-off, the own checks, hold at the fast corner
after the round.
