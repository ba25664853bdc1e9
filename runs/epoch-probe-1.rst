epoch-probe-1: epoch time of short bursts
=========================================

We timed the solver's epochs at one lane by binding
``scripts/probes/epoch_probe.sv`` into the bench and running ``+test=short``
(the solver RTL of 579216f, Verilator as the sign-off bench
builds it, with the probe file added to its command line). The probe prints
the ``clk_core`` cycle at which the solver's epoch count steps down.

==================== ============= ============================
burst length, words  epoch, cycles 2P·L + P + 1 at P = 16
==================== ============= ============================
20                   657           657
37                   1,201         1,201
64                   2,048         2,048 is 2P·L (no extra period)
==================== ============= ============================

The first epoch of each solve reads about 145 cycles longer because it
includes the start of the sequence. Other lane counts were not measured.
