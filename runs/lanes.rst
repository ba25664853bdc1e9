Lane count
==========

The cell count of the requirements (about 31,000) is an estimate, and the
lane count may be 1 to 3. We synthesized the full design once at each lane
count, each in a flow variant of its own (``make lanes-count``), at commit
``4b1bb23``. The counts come from ``scripts/cell_count.tcl`` on
``1_synth.odb``.

===== ======== ======== ===== ======== ===============
LANES logic    buffers  ties  cells    logic area um²
===== ======== ======== ===== ======== ===============
1     37,025   11,872   2     48,899   590,600
2     45,716   51,822   2     97,540   698,662
3     55,374   62,034   2     117,410  812,955
===== ======== ======== ===== ======== ===============

One lane is nearest the estimate, with or without the buffers that ABC adds,
so ``LANES`` is 1. Every lane count is above the estimate, mostly because of
the 6,333 flops (register files, FIFOs, the solver's delay line and taps, and
the wrapper flops of six RAMs).

The cost is throughput. At one lane a pass takes 16 cycles, so the MAC array
is busy about 57,600 cycles per pulse against the 48,000 of a 400 us PRT. The
highest sustained PRF is then 2 kHz, and the specification's limit on
``pulse_cycles`` (48,000 at a 400 us PRT) is not met at one lane. That miss
stands in ``signoff/pending``.

Not checked: the buffer counts at two and three lanes are high because ABC
buffers high-fanout nets of the wider array. We did not look further, since
the logic counts alone decide the lane count.
