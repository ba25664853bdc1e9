Own checks against planted faults (own-faults)
==============================================

Each of the project's own checks was run once on clean inputs and once on a
copy with one planted fault, through its Makefile target, by
``tests/faults/run.sh``. The inputs were run full-5's ECO database
(``6_final.odb`` with ``6_final_slow.spef``, ``6_final.spef`` and
``6_final_fast.spef``, and its netlist ``6_final.v``) and the base variant's
``2_floorplan.odb`` and synthesized ``1_2_yosys.v``. Every fault is a small
script in ``tests/faults/`` that writes a damaged copy, and the runner links
the clean files that the fault leaves alone next to it. The checks were those
of commit ``c7efcb4``. The first run took the cases of ``40487c5`` and the
other two the cases added after it::

    RESULTS=<full-5 base results> ECO_RESULTS=<full-5 ECO results> tests/faults/run.sh              # 33 min
    RESULTS=<full-5 base results> ECO_RESULTS=<full-5 ECO results> tests/faults/run.sh ram_clock
    RESULTS=<full-5 base results> ECO_RESULTS=<full-5 ECO results> tests/faults/run.sh scan_enable

The first run ended with ``FAULTS FAIL`` because of the utilization target,
and the second because of the RAM clock case. Both are weaknesses of the
checks, fixed afterwards as described below. The third ended with
``FAULTS PASS``.

Results
-------

Timing faults were run in one corner and mode, chosen where the fault
shows first. The scan simulation was given the netlist file, where the
Makefile passes the database and the script writes the same netlist from it.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - planted by
     - FAIL line on the damaged copy
     - PASS line on the clean inputs
   * - check-floorplan
     - buffer ``fanout11000`` moved 20 um into the notch
     - ``notch_cell.tcl`` on ``6_final.odb``
     - ``FAIL notch_empty rows 0, instances 1 fanout11000, supply shapes 0,
       signal nets 0``, ``FAIL keepouts rows in halos or notch 0, cells 1
       fanout11000``, ``FLOORPLAN RULES FAILED: 2``
     - ``PASS notch_empty rows 0, instances 0 , supply shapes 0, signal nets
       0``, ``PASS keepouts rows in halos or notch 0, cells 0``,
       ``FLOORPLAN RULES PASSED``
   * - check-floorplan
     - 500 ``sg13g2_buf_16`` added at the floorplan
     - ``floorplan_cells.tcl`` on ``2_floorplan.odb``
     - ``FAIL floorplan_utilization 52.58% of the L core at the floorplan,
       target 52% +/- 0.5``, ``FLOORPLAN RULES FAILED: 1``
     - ``PASS floorplan_utilization 51.74% of the L core at the floorplan,
       target 52% +/- 0.5``
   * - utilization
     - the same 500 buffers
     - ``floorplan_cells.tcl`` on ``2_floorplan.odb``
     - first none, exit 0; after the fix below ``FAIL starting
       utilization: 52.58% of the L core at the floorplan (target 52% +/-
       0.5)``
     - after the fix ``PASS starting utilization: 51.74% of the L core at
       the floorplan (target 52% +/- 0.5)``
   * - hold-area
     - 4,700 ``sg13g2_dlygate4sd3_1`` added, unplaced and unconnected
     - ``hold_cells.tcl`` on ``6_final.odb``
     - ``FAIL hold cells, all corners and modes: 10.56% of standard-cell area
       (limit 10%)`` (slow, func)
     - ``PASS hold cells, all corners and modes: 2.32% of standard-cell area
       (limit 10%)``
   * - typical-hold
     - ``hold9838`` made a ``sg13g2_buf_1``
     - ``hold_buffer.tcl`` on ``6_final.odb``
     - ``FAIL typical hold, func: 1 endpoints with negative slack, worst
       -0.172 ns``
     - ``PASS typical hold, func: worst slack 0.132 ns``
   * - clock-report
     - leaf buffer ``clkbuf_leaf_628_core_clock_regs`` made a
       ``sg13g2_buf_1``
     - ``clock_leaf.tcl`` on ``6_final.odb``
     - ``FAIL clk_core skew at slow, func: 0.682 ns (limit 0.6 ns)``,
       ``FAIL clk_core insertion at slow, func: 2.747 ns (limit 2.7 ns)``
     - ``PASS clk_core skew at slow, func: 0.534 ns (limit 0.6 ns)``,
       ``PASS clk_core insertion at slow, func: 2.599 ns (limit 2.7 ns)``
   * - clock-report
     - RAM clock buffer of ``u_line_ram2`` made a ``sg13g2_dlygate4sd3_1``
     - ``ram_clock.tcl`` on ``6_final.odb``
     - first none, exit 0; after the fix below ``FAIL clk_core skew at
       slow, func: 1.019 ns (limit 0.6 ns)``, ``FAIL clk_core insertion at
       slow, func: 3.084 ns (limit 2.7 ns)``
     - ``PASS clk_core skew at slow, func: 0.534 ns (limit 0.6 ns)``
   * - scan-shift
     - SCD nets of flop 500 of chains 2 and 3 swapped
     - ``scan_swap.sed`` on ``6_final.v``
     - ``chain 2 broken after 1004 flops from scan_out: reaches
       scan_in[3]``, ``chain 2 length 1004 traced -1 marker_pulses 1
       mismatches 520 first_mismatch 1004 FAIL``, ``SCAN FAIL``
     - ``chain 2 length 1004 traced 1004 marker_pulses 1 mismatches 0
       first_mismatch -1 pass``, ``SCAN PASS``
   * - scan-shift
     - ``SCE`` of flop 500 of chain 4 (``u_equalizer.sample[52]``) tied low
     - ``scan_enable.sed`` on ``6_final.v``
     - ``chain 4 length -1 traced 1004 marker_pulses 0 mismatches 537
       first_mismatch 1006 FAIL``, ``SCAN FAIL``
     - ``chain 4 length 1004 traced 1004 marker_pulses 1 mismatches 0
       first_mismatch -1 pass``, ``SCAN PASS``
   * - four-state
     - ``RESET_B`` of the ``gate_valid`` flop tied high
     - ``gate_valid_reset.sed`` on ``1_2_yosys.v``
     - ``108.00 ns gate_valid is x during or just after rst_mom_n``,
       ``FOUR-STATE FAIL``
     - ``FOUR-STATE PASS`` on the synthesized and the final netlist

The sizes of the faults follow from the clean figures:

- The floorplan holds 1,395,103 um² of cells and macros in an L core of
  2,696,304 um² (51.74%). The tolerance ends at 52.5%, so 500 buffers of
  45.36 um² (22,680 um²) take it to 52.58%.
- Delay cells take 19,367 of 833,626 um² (2.32%). The limit needs at least
  71,100 um² more, so 4,700 delay cells of 16.33 um² were added (96,116 of
  910,375 um², 10.56%).
- ``hold9838`` adds 0.436 ns to the worst typical hold path in func
  (``u_burst_ram.write_data_q[13]`` to ``A_DIN[13]``, 0.133 ns). As a
  ``buf_1`` it adds 0.12 ns, and the path misses by 0.172 ns.
- ``clkbuf_leaf_628_core_clock_regs`` drives eight flops, among them the
  latest clk_core sink (2.599 ns). As a ``buf_1`` it moves that leaf to
  2.747 ns, while the earliest sink stays at 2.065 ns.
- The two swapped flops sit at the same position of two chains of 1,004
  flops, so both chains keep their length. The trace finds each chain running
  into the other one's ``scan_in``, and the bench, which drives a sequence of
  its own into every chain, counts 520 mismatches on each.
- With ``SCE`` low, the chain 4 flop keeps its ``SCD`` link, so the trace
  passes and only the bench sees the fault. The marker never reaches
  ``scan_out[4]`` and the pattern misses on 537 cycles.
- With its reset tied high, the ``gate_valid`` flop starts unknown and
  stays so until its enable logic settles, which is at one clk_mom edge
  inside ``rst_mom_n``. The bench flags it there.

Other checks on the damaged inputs
----------------------------------

Each fault should fail only its own check. The runner ran these checks on
the damaged copies as well, and all of them passed:

- delay cells added: ``typical-hold`` (func) and ``clock-report`` (slow,
  func)
- ``hold9838`` as ``buf_1``: ``hold-area`` (fast, func) and
  ``clock-report`` (typ, func)
- leaf buffer as ``buf_1``: ``typical-hold`` (func and shift) and
  ``hold-area`` (slow, shift). Before the fault the leaf's flops had at
  least 0.278 ns of typical hold slack in func, which the later leaf clock
  did not use up.
- swapped scan inputs: ``four-state`` on the synthesized netlist and on the
  damaged final netlist

The floorplan faults change only databases that no timing check reads
(``2_floorplan.odb``) or a cell position that the timing checks do not use,
because they read SPEF. The four-state fault changes only the synthesized
netlist, which the scan simulation does not read. No cross-check was run for
these, nor for the RAM clock case or the scan enable tied low.

Weaknesses and their fixes
--------------------------

The first runs found two checks that could not fail on their fault:

- ``make utilization`` (``scripts/utilization.tcl``) printed the areas and
  the utilization and always exited 0. On the floorplan with 500 extra
  buffers it printed 52.58% and exited 0.
- ``make clock-report`` (``scripts/clock_report.tcl``) judged skew and
  insertion over flop clock pins only. With the ``buf_16`` in front of
  ``u_line_ram2``'s ``A_CLK`` made a ``sg13g2_dlygate4sd3_1``, the report
  read::

      clk_core   flops    6024     2.065     2.591     0.526   ...
                 RAMs        6     2.429     3.084     0.655   u_line_ram1.u_macro/A_CLK / u_line_ram2.u_macro/A_CLK
                 both     6030     2.065     3.084     1.019
      PASS clk_core skew at slow, func: 0.526 ns (limit 0.6 ns)
      PASS clk_core insertion at slow, func: 2.591 ns (limit 2.7 ns)

Both checks were then changed. ``utilization`` now judges the starting
utilization of the floorplan database against 52% +/- 0.5 and reports the
placed one, and ``clock-report`` takes every sink of a clock, RAM clock pins
included, into its verdict. The same two faults, run again on full-5's
inputs (``tests/faults/run.sh floorplan_cells ram_clock``), now fail::

    clean   utilization (-, -): passes
            PASS starting utilization: 51.74% of the L core at the floorplan (target 52% +/- 0.5)
    fault   floorplan_cells: utilization fails (exit 2)
            FAIL starting utilization: 52.58% of the L core at the floorplan (target 52% +/- 0.5)
    clean   clock-report (slow, func): passes
            PASS clk_core skew at slow, func: 0.534 ns (limit 0.6 ns)
    fault   ram_clock: clock-report fails (exit 2)
            FAIL clk_core skew at slow, func: 1.019 ns (limit 0.6 ns)
            FAIL clk_core insertion at slow, func: 3.084 ns (limit 2.7 ns)
    FAULTS PASS

The placed utilization (56.89% in full-5) is reported and held to no
figure, since the requirements set only the starting one.

Not checked
-----------

- The timing faults were run in the one corner and mode listed, not in all
  six combinations that the Makefile runs.
- No fault was planted in the flow settings that ``check-floorplan`` reads
  (routing layers, chain count), in pin or macro placement, or in the
  supply layers. The two floorplan faults exercise three of its rules.

Release 1.2 (faults-1.2)
------------------------

``tests/faults/run.sh`` ran twice on run full-18's databases (in its
checkout, with ``27fb06f``'s checks). The first run planted the faults as
committed then and ended with ``FAULTS FAIL``: five plants named cells and
nets of the release 1.0 database (``hold9838``,
``clkbuf_leaf_628_core_clock_regs``, ``u_line_ram2.u_macro_clock_buffer``
and two scan nets) and could not be planted. Those five were written again
for full-18's database, and the second run took them alone::

    tests/faults/run.sh hold_buffer clock_leaf ram_clock scan_swap scan_enable

================= ================ ============================================
fault             check            result on full-18's database
================= ================ ============================================
notch_cell        check-floorplan  fails, caught (run 1)
floorplan_cells   check-floorplan  fails, caught (run 1)
floorplan_cells   utilization      fails, caught (run 1)
hold_cells        hold-area        fails, caught (run 1)
gate_valid_reset  four-state       fails, caught (run 1)
hold_buffer       typical-hold     fails, caught (run 2, hold9941 as buf_1)
clock_leaf        clock-report     fails, caught (run 2, clkbuf_leaf_44 as buf_1)
ram_clock         clock-report     stops with an error, not a fail verdict
scan_swap         scan-shift       fails, caught (run 2)
scan_enable       scan-shift       fails, caught (run 2)
================= ================ ============================================

Every clean run passed. In release 1.2 every RAM clock pin shares its leaf
with flops, so the ram_clock plant puts a new delay cell in front of
``u_tap_ram``'s ``A_CLK`` alone. Its net has no parasitics in the SPEF, and
the clock report stops on it (``leaves 3 connected drivers without full
parasitics, such as fault_ram_clock_delay/X``) instead of printing a verdict,
so the runner counts the fault as not caught and the second run ended with
``FAULTS FAIL``. That case is a listed miss until the plant carries its own
parasitics.

Release 1.3 (faults-1.3)
------------------------

A first run on run eco-19b's database, whose final database and netlist
have the SHA-1 of full-20's, planted the faults as committed for release
1.2. Four were caught, three named cells of full-18 and could not be
planted (``hold9941`` and the two scan flops), the ``buf_1`` leaf of
clock_leaf moved the latest ``clk_core`` sink by only 0.033 ns, and
ram_clock stopped the clock report as in release 1.2. The four
plants were written again for the new database: ``hold10185`` on the worst
typical hold path in func, ``clkbuf_leaf_46_u_lms_solver.staging_clock``
as ``sg13g2_dlygate4sd1_1`` on the latest ``clk_core`` sink, and flop 500
of chains 2, 3 and 4 (traced from ``scan_in`` through the netlist). Run
faults-1.3 then ran ``tests/faults/run.sh`` with every plant on full-20's
own databases (in its clone, with the new plants copied in).

================= ================ ============================================
fault             check            result on full-20's database
================= ================ ============================================
notch_cell        check-floorplan  fails, caught
floorplan_cells   check-floorplan  fails, caught
floorplan_cells   utilization      fails, caught
hold_cells        hold-area        fails, caught (11.81%)
hold_buffer       typical-hold     fails, caught (-0.151 ns)
clock_leaf        clock-report     fails, caught (skew 0.613 ns)
ram_clock         clock-report     stops with an error, not a fail verdict
scan_swap         scan-shift       fails, caught
scan_enable       scan-shift       fails, caught
gate_valid_reset  four-state       fails, caught
================= ================ ============================================

Every clean run passed, and every other check on each damaged database
still passed. The clock_leaf fault passes the limit by 0.013 ns only. The
ram_clock plant still stops the clock report, so the run ends with
``FAULTS FAIL``, and that case stays a listed miss.
