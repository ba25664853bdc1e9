Release 1.1 ECO: the SATURATED register
=======================================

Release 1.1 adds the read-only register ``SATURATED`` (0x0F), which counts
the gates that the equalizer hands over with I or Q at full scale. It is
built as a functional ECO on release 1.0's routed database, so the released
cells keep their places and only the patch and its nets are placed and
routed. The RTL, bench, model, case and interface changes are patches in
``eco/``. ``make eco-tree`` applies them to a copy of the tree in
``build/eco_saturated/tree``, ``make eco-synth`` synthesizes the copy with
1.0's settings, and the ECO stage works on ``eco/6_final.odb``:

- ``make eco-patch``: eco/cone_patch.py cuts the fan-in cones of the 16 new
  registers (``u_config_regs.saturated``) and of the 16 whose next state
  changed (``u_config_regs.reply_data``, whose read mux gains 0x0F) out of
  the new netlist, up to registers. eco/insert.tcl puts them into the
  database, removes the released cells that nothing reads any more, hangs
  the new flops on clock leaves, buffers shared and wide nets, places the
  new cells with every released cell locked, sizes patch gates on paths
  under the setup margin, stitches the flops into chains 2 to 7 and routes
  the changed nets.
- ``make eco-repair``: eco/repair_rounds.sh extracts each corner and checks
  each corner and mode in a session of its own (eco/check.tcl), then
  eco/repair.tcl repairs, in rounds until no miss is left.
- ``make eco-finish``: the flow's final report and GDS in the variant
  ``eco_saturated``, and SPEF at 1.11 and 0.89 times nominal RC for the own
  checks.

Runs eco-1 to eco-3 worked in a development build whose release 1.0
database was full-11's (``eco/6_final.odb``, SHA-1 ``58f41377``), at 8
threads. Run full-12 then ran the whole command from a clean checkout and
signed release 1.1 off.

eco-1: the patch as synthesized
-------------------------------

The first trial put the cones in as synthesis left them, synthesis
buffers taken out. The first check round read a setup miss of 1.770 ns and
102 slew, capacitance and fanout misses at the slow corner::

    ECO slow func: 0 hold endpoints under 0.050 ns (worst 1000000000.0000), 6 setup misses (worst -1.7700), 102 electrical misses

The worst path started at ``u_equalizer.result_head``, whose output now
drove 33 pins at 0.151 pF (0.985 ns), through a patch ``sg13g2_inv_1`` with
33 more (1.169 ns), into the copy of the gate-data mux and the counter's
ripple carry, twelve X1 stages at 0.3 to 0.45 ns each. The flow's repair
never sees patch gates, so eco/insert.tcl now gives a released net that
feeds several patch gates one new buffer, splits every patch net over 8
loads behind ``sg13g2_buf_4`` cells, and upsizes patch gates on paths into
the patched registers that miss 0.3 ns of setup at the slow corner by
placement estimate. A check of the released database with the same script
gave no miss, so the script fails and passes where it should.

eco-2: fanout of released nets
------------------------------

With those changes the patched database met setup at every corner, but a
released net at the fanout limit of 8 had taken one more pin (the
registers ``u_stream_decoder.word_data[16]`` and ``[17]``), and the new
flops took reset and scan enable from their nearest neighbour's net, 12 of
them from one buffer (``fanout5047``, 21 loads). The run was stopped after
its first check round. A patch load now goes to the nearest net of the same
buffer tree that has room. Where none has, the new buffer also takes the
released reader nearest the patch, so the net keeps its count (2 nets in
eco-3). The repair moves reset and scan-enable pins over a full net to the
nearest net of the same tree with room (15 pins in eco-3).

eco-3: the signed-off database
------------------------------

The patch stage's own lines::

    ECO patch: 16 new registers, 16 changed registers, 420 gates
    ECO patch: 162 released cells removed
    ECO split: clknet_leaf_79_core_clock_regs of clkbuf_leaf_79_core_clock_regs splits with new clkbuf_eco_sat_1 (sg13g2_buf_16) on clknet_7_14__leaf_core_clock_regs: 8 and 8 sinks
    ECO split: clknet_leaf_75_core_clock_regs of clkbuf_leaf_75_core_clock_regs splits with new clkbuf_eco_sat_2 (sg13g2_buf_16) on clknet_7_15__leaf_core_clock_regs: 5 and 4 sinks
    ECO fanout: 36 buffers for shared and wide nets of the patch
    ECO placement: 474 new cells legalized, at most 51.0 um from their first places
    ECO sizing round 0: worst setup slack -0.611428 ns at placement, 21 patch gates take a larger drive
    ECO scan: chain 2 holds 1008 flops after the patch
    ECO routing: 793 nets lose their wires
    ECO patch: 317203 cells at the start, 476 added, 162 removed

The 162 removed cells are the old read path of ``reply_data`` (a22oi,
nand, nor and a221oi gates and 13 ``sg13g2_buf_1``), each listed in the
report with its reason. Before placement the report lists, for each new
flop, the clock leaves within 100 um and their loads (246 lines). The
leaves with room took seven flops. The other nine went with two splits,
each with one new ``sg13g2_buf_16`` on the split leaf's own parent, which
had room (5 and 3 of 8 loads): three stayed on leaf 79, five went to its
new twin and one to the twin of leaf 75. Six released sinks moved to the new leaf
buffers, and they are listed under ``except`` with the new flops and the
removed cells.

The new flops went into the chains at the link of each chain that adds the
least wire: 0 to 144 um on chains 3 to 5, which pass the register file,
and 470 to 920 um on chains 2, 6 and 7, whose nearest links lie elsewhere.
Every ``clk_core`` chain now holds 1,008 flops.

The first repair round found no hold miss under 0.05 ns at any corner and
6 electrical misses: the 15 reset pins above and the enable pins of line
RAMs 2 and 3 (``A_MEN``, 0.64 ns against 0.60 at 1.15 times nominal RC,
the margin that 1.0's ECO round judged at), which got an ``sg13g2_buf_8``
each beside their drivers. The second round found no miss. From file
times, the patch took 29 minutes, the two repair rounds 19 and the final
report, GDS and extraction 14, about an hour at 8 threads.

Sign-off of the ECO configuration on that database::

    PASS  frozen       5 of 5 items passed, 475 s
            note: placement: frozen.except allows 162 changes
            note: clock_tree: frozen.except allows 24 changes
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  rtl          7 of 7 items passed, 1445 s
            note: not a full proof: 1 of 21003 compare points rest on 20000 random cycles (u_scheduler.record_pulse[0][0])
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS palermo_peq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars on the same build (``signoff run
signoff/palermo_peq_eco.toml --release -j 8``, 24 minutes) passed, the
record check against runs/signoff.csv included::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS palermo_peq_eco: 31 passed; not applicable: rebuilt, levels, faults

The goals read ``cells_moved`` 0 (at most 0), ``cells_added`` 476 (at most
600) and ``nets_rerouted`` 1,118 (at most 1,500), with ``cells_removed``
162 and ``cells_resized`` 0. Every own check passed on the ECO database:
floorplan rules (chains 1,008 x 6), utilization 51.77%, hold-fixing area,
typical hold, skew and insertion, scan shift and four-state.

===================================== =========================== ===========================
figure                                release 1.0 (full-11)       release 1.1 (eco-3)
===================================== =========================== ===========================
setup, slow func (sign-off)           +0.150 ns                   +0.143 ns
hold, fast (sign-off)                 +0.068 ns                   +0.067 ns (shift)
hold, typical (typical_hold.tcl)      0.123 / 0.145 ns            0.121 / 0.143 ns
clk_core skew / insertion, slow       0.469 / 2.534 ns            0.471 / 2.548 ns
scan_clk skew / insertion, slow       0.492 / 2.511 ns            0.493 / 2.528 ns
hold-fixing cells                     2.13%, 1,088, 17,767 um²    2.12%, 1,088, 17,767 um²
standard-cell area                    833,719 um²                 837,502 um²
IR drop VDD / VSS                     0.052% / 0.045%             0.052% / 0.048%
power                                 53.7 mW                     53.9 mW
``clk_core`` chain lengths            1,006 x 2, 1,005 x 4        1,008 x 6
bench_pulse_cycles                    58,389                      58,389
===================================== =========================== ===========================

Slow ``clk_core`` insertion grew by 14 ps to 2.548 ns against the limit of
2.7 ns, and the fast hold margin stayed at 0.067 ns. The hold-fixing cells
are 1.0's own: the ECO needed no delay cell.

full-12: the clean-checkout command
-----------------------------------

Run full-12 cloned commit ``cf62e27`` into an empty folder, with the build
folder empty and an empty HOME, and ran::

    make eco-signoff NUM_CORES=8

It started at 13:47 and ended at 17:38 (3 h 51 min) with exit status 0.
From file times, the release 1.0 flow took 87 minutes, 1.0's ECO round 44,
the patched synthesis 1, the patch 27, two repair rounds 15, the final
report, GDS and extraction 9, sign-off 27 and the own checks 21.

The rebuilt release 1.0 databases equal full-11's: ``base/6_final.odb``
has SHA-1 ``68dd8c9a`` in both, and the command printed::

    release 1.0: the rebuilt ECO database equals run full-11's (58f413773deb41110670546f385f6476510ffaa0), so its sign-off is not run again

so release 1.0's own sign-off was left out, as the command allows. The ECO
then made a database with the SHA-1 of eco-3's (``ef18b810``). Its patch,
repair and sign-off lines are eco-3's line for line: 476 cells added, 162
removed, the same two leaf splits and scan links, round 1 with six
electrical misses and round 2 with none. The GDS differs from eco-3's only
in its 335 date records (runs/drc-extra.rst). Sign-off::

    PASS  frozen       5 of 5 items passed, 462 s
            note: placement: frozen.except allows 162 changes
            note: clock_tree: frozen.except allows 24 changes
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  rtl          7 of 7 items passed, 1426 s
            note: not a full proof: 1 of 21003 compare points rest on 20000 random cycles (u_scheduler.record_pulse[0][0])
    PASS  drc          3 of 3 items passed, 1589 s
    PASS  lvs          12 of 12 items passed, 1601 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS palermo_peq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

in ``func`` and ``shift`` at every corner. Its figures equal eco-3's:
``cells_added`` 476, ``cells_removed`` 162, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 1,118, setup +0.143 ns, hold +0.067
ns (fast, shift), IR drop 0.052%, power 53.9 mW. Every own check passed:
floorplan rules (chains 1,008 x 6), utilization 51.77%, hold-fixing cells
2.12%, typical hold 0.121 / 0.143 ns, slow ``clk_core`` skew and insertion
0.471 / 2.548 ns, ``scan_clk`` 0.493 / 2.528 ns, scan shift (4,097 cycles,
every chain traced) and four-state on both netlists.

On the same build, ``signoff run signoff/palermo_peq_eco.toml --release -j
8`` (24 minutes) passed, the record check against runs/signoff.csv
included::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS palermo_peq_eco: 31 passed; not applicable: rebuilt, levels, faults

and ``make eco-views`` built and checked both releases' views (run
views-5, runs/views-check.rst)::

    LEF PINS PASS: 100 pins equal, shapes included

With the kit's extra DRC groups on the same layout (run drc-extra-3, no
marker), release 1.1 is signed off at ``cf62e27``.

Port hold in shift
------------------

eco/check.tcl reads the ``gate_data`` outputs in shift at the fast corner
with 0.009 to 0.045 ns of hold slack, where the same script read over
0.05 ns on the released database. The data path did not change (1.037 ns
against 1.030 ns). The output delay refers to ``at_mean_arrival scan_clk``,
and the register nearest the mean arrival is now a solver weight flop on
the gated bank clock (0.977 ns at the fast corner) instead of a burst RAM
flop (0.905 ns), so the reference moved by 0.072 ns. Sign-off's own worst
hold is 0.067 ns. The check lists such ports apart, because a delay cell on
an output would change the port timing that the views hand over.

The 1.1 bench after the release
-------------------------------

Commit ``8a2a6e1`` changes only the patched solver case (``eco/model.patch``,
through model/make_cases.py): it refuses two target commits to bank 0, so
``REFUSED`` reads 2 and a stuck bit 1 fails the bench (doc/plan.rst). The
ECO database does not depend on it, because eco-synth reads only the
patched RTL. Run eco-function-1 checked that commit on eco-3's netlists::

    signoff run signoff/palermo_peq_eco.toml -j 4 --only lock,design,bench,gatesim,coverage,mutants

Every group passed: bench 18 of 18, gatesim 24 of 24, coverage 100% of
lines and 99.66% of branches, mutants 28 of 30 and 19 of 20 with survivors
15, 16 and 109, and 29.7 s of bench time. Release 1.1's full sign-off is
full-12's on ``cf62e27``.

Not run or open
---------------

- The seed-7 review draw of mutants catches 25 of 30 with the new case,
  below the 85% bar, and its other survivors are argued from the RTL in
  the plan's verification notes, not proved.
- The ``gate_data`` port hold in shift at the fast corner reads 0.009 ns in
  the ECO's own check (above), while sign-off's worst hold is 0.067 ns.
