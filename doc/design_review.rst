Design review
=============

The plan was read against the requirements for faults in normal operation,
at limits, errors and mode changes, and against its budgets. A second
reading worked five further cases through it. Each finding below held for
the plan as it was then. The table keeps the failing case, its severity,
the fix now in the specification and the test or run that covers it. Bench
cases are the files of ``tests/cases`` and the runs of
``tb/palermo_peq_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - F(n) and U(n-1) read 17 samples, and the last update of an epoch
       runs after the next epoch's first filter pass. A 16-entry line, or
       one cleared at the epoch boundary, gets tap 15 and 11 updates a
       pulse wrong.
     - serious
     - 17-entry delay line. F treats samples before its own epoch as zero,
       the last U of an epoch keeps its samples, and a closing U follows the
       last epoch.
     - model against RTL bit for bit over 12 epochs (cases
       ``workload_500us_lanes_1``, ``workload_400us_lanes_1`` and
       ``workload_400us_lanes_2_3``) and 2 epochs (most other cases)
   * - R2
     - At three lanes a pass is 6 cycles, so a 7-cycle update path lands
       one cycle after F(n+2) reads the taps.
     - serious
     - The update path is at most P - 1 cycles and is built to 5 for every
       lane count.
     - assertion in ``peq_lms_solver``, the sign-off bench at LANES 1, and
       ``tb/run_lanes.sh`` at LANES 2 and 3
   * - R3
     - A reset of one side of a FIFO looks empty or full to the other side,
       so the array stalls for the whole reset, or samples are lost with no
       flag and later gates land in the wrong bins.
     - serious
     - Reset exchange in each FIFO, far-side reset levels, a cut and resync
       in the decoder, full-rate discard in the formatter, a loss mark on
       the first word after a loss, and flags in the next header.
     - cases ``resets_a``, ``resets_b``, ``resets_c``, run ``resets``
   * - R4
     - The first solve is seeded from a tap set never written, so every
       later line is unknown. Shift writes the RAMs.
     - serious
     - Valid bits for seed sets and target banks, unit impulse seed,
       ``A_MEN`` gated by ``scan_mode``, all resets across the fall of
       ``scan_mode``.
     - cases ``seeds`` and ``seeds_after``, the four-state simulation and
       the scan shift simulation
   * - R5
     - A long burst spills into the target, an echo with no burst pairs
       with another pulse's taps, and a release mid-burst gives a short
       burst with the wrong reference.
     - serious
     - The decoder owns the framing, with stated counts, drops, resync and
       flags.
     - case ``malformed``
   * - R6
     - An overloaded or stalled array lets a new pulse overwrite a line in
       use.
     - serious
     - Owner bits on windows and line buffers, whole-pulse drop with a
       count and a flag, and an EPOCHS bound for each lane count.
     - cases ``overrun_lanes_1``, ``overrun_lanes_2`` and
       ``overrun_lanes_3``, and the one-lane overload run at a 400 us PRT
       (``+test=workload +prt_us=400``), in which burst 5 of 8 is dropped
       whole and flagged in the next header
   * - R7
     - A 100 um channel with 40 um halos cannot hold the 560 wrapper flops,
       hold cells and ties, and spilled flops miss the RAM read path.
     - serious
     - 160 um channel, 10 um halos on the channel side, 60 um gap between
       the upper RAMs.
     - ``make place-report`` on the placed runs (runs/place-3.rst): channel
       density 27.9% and worst ``A_DOUT`` capture slack 0.255 ns at the
       slow corner, run full-2 at commit ee18ea5
   * - R8
     - A rectangular LEF overlaps the DDC and puts the notch pins inside
       the block.
     - serious
     - Box as the working die, empty notch, notch pins by coordinates,
       hand-off LEF with the L footprint.
     - floorplan rule script (``notch_empty``, ``pin_sides``: pass on the
       final database of run full-2). ``make views`` writes the hand-off LEF
       with the two legs as OVERLAP rectangles, and its check passed on
       full-5's database and failed on an obstruction drawn into the notch
       (runs/views-check.rst)
   * - R9
     - A solve can start before its phasor exists.
     - minor
     - A phasor per window with a valid bit, and a solve is ready only when
       it is valid.
     - case ``solver`` (reference at the last word after a long stall, and
       two references 8 ``clk_smp`` cycles apart)
   * - R10
     - The figure of the workload is latency, not busy time.
     - minor
     - Budgets kept apart. ``pulse_cycles`` is latency over at least six
       pulses at the rated PRT of the lane count: 60,000 at one lane
       (500 us), 48,000 at two and three (400 us).
     - run ``workload``: 58,389 cycles at one lane and 500 us, no pulse
       dropped (sign-off bench, commit baa63bc). ``tb/run_lanes.sh`` at
       400 us: 41,769 at two lanes and 37,673 at three
   * - R11
     - A target write during a stalled solve splits it across two targets.
     - minor
     - Settings recorded per pulse, two target banks, writes to a bank in
       use refused and flagged.
     - case ``solver``
   * - R12
     - RAM input hold needs about 0.8 ns at slow and 0.35 ns at fast per
       data pin, on a fast RAM model at -55 C.
     - minor
     - Budgeted, and fast-corner RAM hold figures marked as estimates.
     - ``scripts/hold_area.tcl`` per corner and mode: 2.72% of cell area in
       all, 0.20% needed at RAM pins at the fast corner (run full-2, RAM
       figures at -55 C are estimates)
   * - R13
     - A Gray pointer bounded at the destination period can be sampled as a
       code never written.
     - minor
     - Every crossing bounded at 8.333 ns.
     - sign-off checks ``sdc``, ``constrained`` and ``exceptions`` (pass, run
       full-2), with every crossing bounded at 8.333 ns
   * - S1
     - A reset of one domain clears the other side of a FIFO asynchronously
       near the running clock's edge, so running flops can capture a partly
       cleared word or go metastable.
     - serious
     - No reset clears another domain's flops. The reset side requests, the
       far side stops on its own edge and acknowledges, and only then is the
       reset side's pointer cleared.
     - cases ``resets_a`` and ``resets_b`` (resets stepped through FIFO
       transfers) and the crossing check
   * - S2
     - A pulse whose echo never comes keeps its line buffer, so half of all
       later pulses are dropped.
     - serious
     - A pulse with a cut burst or no gates is lost. Its window and line
       buffer are released and the next header flags it.
     - cases ``short`` and ``resets_a``
   * - S3
     - A line shorter than 2,048 gates has no end, so it leaves only at the
       next burst, after its PRT.
     - serious
     - GATES register recorded with each pulse. The line completes at that
       count, or is cut by the next burst.
     - cases ``short`` and ``malformed``
   * - S4
     - A short burst is solved with samples left by an earlier pulse in the
       same window.
     - serious
     - The burst length is recorded with the window. Samples at or beyond
       it are zero and give no update.
     - case ``short`` (bursts of 20 and 37 words in windows that held 64)
   * - S5
     - The host can load a target bank that a pending solve still uses.
     - serious
     - Already handled by the R11 fix once "in use" runs from the pulse's
       first word to the end of its solve. The in-use bits are readable in
       STATUS.
     - case ``solver``

Release 1.1 ECO
---------------

The work order for release 1.1 (the ``SATURATED`` register as a functional
ECO on release 1.0's routed database) was read against the requirements,
the released repository and the sign-off command's rules for frozen
layouts, equivalence and ECOs before any of it was built. Its five findings
and their cover are below. Runs eco-1 to eco-3 worked on full-11's ECO
database (SHA-1 ``58f41377``) in a development build; the clean-checkout
``make eco-signoff`` that rebuilds release 1.0 first has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the RTL edited in ``rtl/``, ``make signoff`` lays out the new
       RTL from scratch, a third layout that matches neither release, and
       the start database can only be rebuilt from history. The clip signal
       also needs the top module's wiring.
     - serious
     - ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``flow/`` and
       ``signoff/palermo_peq.toml`` stay at release 1.0. The RTL change,
       top module included, and the bench, model, case and interface
       changes are patches in ``eco/`` that ``make eco-tree`` applies to a
       copy in the build folder. signoff/palermo_peq_eco.toml points
       ``design`` at that copy.
     - ``make eco-bench`` (lock, design, bench, coverage and mutants of the
       ECO configuration on the copy), which ``make ci`` runs. The
       clean-checkout ``make eco-signoff`` is still to run.
   * - E2
     - Sixteen flops in one chain break the chain balance: the floorplan
       rules fail at 1,021 or 1,022 flops in one ``clk_core`` chain.
     - serious
     - eco/insert.tcl puts two new flops on chains 2 and 3 and three on
       chains 4 to 7, each at the link of its chain where it adds the least
       wire, and never beside a synchronizer stage. Every ``clk_core`` chain
       then holds 1,008 flops.
     - floorplan rules and scan shift simulation on the ECO database
   * - E3
     - With ``ECO_REPAIR=0`` release 1.0's ECO round repairs no hold, and
       its legalization leaves resized cells unlocked, so frozen placement
       fails.
     - serious
     - eco/check.tcl reads every corner and mode of the patched, routed
       database in a session of its own. eco/repair.tcl inserts delay cells
       on hold-missing load pins, resizes a released cell only where the
       larger cell fits in place, buffers otherwise, and locks every
       released cell, resized ones included, while new cells are
       legalized.
     - sign-off slack, frozen placement and the goal ``cells_moved`` = 0
   * - E4
     - Clock leaves hold up to eight loads, so a ninth sink fails
       electrical, and a new buffer or moved sinks fail frozen
       ``clock_tree``.
     - serious
     - eco/insert.tcl lists the leaves within 100 um of each new flop with
       their loads, fills the leaves with room, and splits the nearest leaf
       with room on its parent where none is left: one new buffer of the
       same cell, with the sinks of both split by place. New flops, new
       buffers and moved sinks are listed under ``except``.
     - sign-off electrical and frozen, and scripts/clock_report.tcl on the
       ECO database
   * - E5
     - The extra DRC groups cannot run early on release 1.1's GDS, which
       appears only at the end of the ECO, and in full-3 one group ran past
       2.5 hours. A marker in a release 1.0 cell cannot be fixed without
       moving it.
     - moderate
     - signoff/palermo_peq_drc_extra.toml runs the groups alone, first on
       release 1.0's GDS, then on release 1.1's signed-off GDS with the
       patience that the first run showed.
     - runs/drc-extra.rst

Release 1.2 power recovery
--------------------------

The work order for release 1.2 was read against the requirements, release
1.1's repository, the clock scripts and the sign-off command's notes on
equivalence, spare cells and clock gates. The files named ``eco/`` above
belong to release 1.1's commit ``cf62e27``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The solver's and equalizer's bank gates already open on
       ``busy | start``. A whole-unit gate above them adds 0.26 to 0.44 ns
       of CLK to GCLK at the slow corner, where release 1.1 leaves 0.15 ns
       of insertion under 2.7 ns and 0.13 ns of skew under 0.6 ns.
     - serious
     - One gate level per flop. A unit-idle condition is folded into the
       enable of the gate that already covers a bank, each gate takes the
       place of a tree level, the plan budgets its delay, and the tree
       hooks tuned to release 1.0's four gates are tuned again.
     - scripts/clock_report.tcl in both modes at the slow corner on each
       trial's tree (runs/gating.rst, trial-1 to trial-27; runs/tree-1.rst,
       t0 to t16, met from t10 on), and on each routed release 1.2 database
       (full-16 missed skew by 0.109 ns with the old hooks, full-17 with the
       new ones in runs/full-17.rst)
   * - P2
     - The placed database drives every flop from one ideal clock net, so
       the clock network (27.2 mW in release 1.0, the largest term) does
       not show, and trials placed in order of placement power are ranked
       on the wrong figure.
     - serious
     - Each trial is judged after the tree and its repair (``4_cts.odb``)
       with the workload's activity, beside the clock report of the same
       database.
     - ``make power-estimate`` on each trial's ``4_cts.odb``, within 0.06%
       of sign-off on release 1.1 and 0.24% of it before routing
       (runs/power-1.1.rst), and sign-off power on the routed layouts
       (full-16: 23.231 mW; full-17 in runs/full-17.rst)
   * - P3
     - The bench and the gate-level runs see only the ports, and a review
       draw of mutants already found control faults that they miss. A
       missing term in a gate enable is such a fault. ``equiv`` and ``rtl``
       compare release 1.2 with itself, and holding MAC operand registers
       still would change their contents by design.
     - serious
     - Release 1.2 is proved against release 1.1 register by register
       (``make equiv``, release 1.1's synthesized netlist as
       ``files.synth``, clock gates proved as enables). Operand isolation
       stays combinational.
     - ``make equiv`` on the gated RTL's synthesized netlist (gating-1 and
       gating-2 pass, runs/gating.rst). The three reset and framing repairs
       that release 1.2 also carries change the function on purpose, so the
       comparison with release 1.1 does not apply to 1.2's final netlist and
       was not run on it. ``make equiv`` runs at ``579216f``. The final
       netlist is compared with its own RTL by the sign-off command's
       ``equiv`` and ``rtl`` checks
   * - P4
     - A flop with its clock tied is on no ``scan_clk`` chain, so the
       floorplan rules fail on it, the clock report stops on a flop
       without a clock, and a ``dont_touch`` flop stops the tree builder.
     - serious
     - Spare cells are combinational only, created after global placement
       with ``dont_touch`` and one name prefix that the own scripts leave
       out and count. A change that needs a flop comes as a functional ECO.
     - the floorplan rules on the placed database (413 spares pass on
       trial-8's, and the rule fails when one spare loses ``dont_touch``),
       CI's flow run, and the final database (399 spares pass on full-16's)
   * - P5
     - A clean checkout has no release 1.1 database, so the analysis waits
       three hours for a rebuild ahead of release 1.2's own run and the
       extra DRC, and the LEF pin comparison needs 1.1's LEF, which only
       that rebuild gives.
     - moderate
     - The 1.1 build of run full-12 is reused for the analysis, the
       equivalence and the pins. Release 1.1's pin list is committed as
       generated text, and the extra DRC runs after the release.
     - ``make views`` holds the LEF to ``scripts/views/release_1.1_pins.txt``
       from a clean checkout; the list was checked against views-5's LEF
       and fails on a moved shape
