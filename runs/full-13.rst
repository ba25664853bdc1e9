full-13 to full-16: release 1.2 layouts before the tree fix
===========================================================

Four runs of ``make signoff`` at 8 threads on this machine, each from an
empty build folder except where noted. They carried release 1.2 as far as
its sign-off and found three things that the next run had to change.

full-13 (``579216f``, before the repairs)
-----------------------------------------

The flow reached the final database in 41 minutes (file times). The ECO
stage then stopped in ``flow/eco.tcl``, because the constraints in the
checkout had been changed for the repairs while the run was going, and they
named the taken count's synchronizer, which this netlist lacks::

    [WARNING STA-0363] pin 'u_gate_fifo.g_taken.u_taken_sync.stage*/D' not found.
    Error: flow.sdc, 9 constraints: STA warned while reading func.sdc

Its routed database still gave the first routed figures of the gated tree
(``scripts/clock_report.tcl`` of ``579216f`` on the ECO stage's renamed
database with its SPEF at 1.15 times nominal RC, slow corner): ``clk_core``
skew 0.730 ns and insertion 2.722 ns (earliest
``u_sample_fifo.u_write_pointer_sync.stage[1]`` at 1.992 ns, latest
``u_line_ram3.read_data[36]``), ``scan_clk`` 0.786 / 2.766 ns in shift. So the
tree of trial-27 missed both limits after routing as well. The ECO stage's
own check read setup -0.749 ns at that RC, on weak drivers of long nets
(``sg13g2_a22oi_1`` at 2.9 ns of slew into 226 fF), the kind of miss that its
repair rounds take care of.

full-14 (``15febbe``, the repairs with the header ledger)
---------------------------------------------------------

Stopped at the floorplan::

    Floorplan size: cells 609326 um2 (ABC buffers 92765 left out), ties 26490, scan 98660, macros 700387
    [ERROR FLW-0998] The netlist fills 53.22% of the frozen L core, outside 52% +/- 0.5

The ledger went for a read-back of the gate FIFO's own words
(runs/repairs-1.2.rst).

full-15 (``7c8bbd0``, read-back and a clock gate for each FIFO word)
---------------------------------------------------------------------

52.08% at the floorplan. Stopped after global routing, because the tree
step had read::

    [INFO FLW-0935] 38 clock gates fed by 5 buffers
    [INFO FLW-0909] core_clock, pass 1: ungated registers 2.640 to 2.981 ns, gated groups 1.410 to 2.894 ns, 30 gates, 109 delay buffers added
    [INFO FLW-0909] core_clock, pass 2: ungated registers 2.640 to 2.981 ns, gated groups 2.525 to 3.270 ns, 30 gates, 20 delay buffers added

Before the gates were fed the ungated registers had come at 2.149 to
2.490 ns, so feeding 30 gates from the trunk's end cost the whole register
tree 0.49 ns. The gate FIFO went back to one gate for its words
(``d139c37``, 52.36%).

full-16 (``d139c37``)
---------------------

The whole ``make signoff`` ran, with the old tree hooks::

    SIGNOFF FAIL palermo_peq (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/typ_1p20V_25C: 280.4 ps (at most 150), u_stream_decoder.sample[14]$_DFFE_PN_/CLK; 101 of 6607 pins over
    fail pending/power_mw: nothing fails under the pending row palermo_peq:goals:power_mw: remove the row
    FAIL clk_core skew at slow, func: 0.709 ns (limit 0.6 ns)
    FAIL scan_clk skew at slow, shift: 0.709 ns (limit 0.6 ns)

============================== =============================================
figure                         full-16
============================== =============================================
power at the sign-off workload 23.231 mW (clock 6.973, flops 11.096, logic
                               4.484, RAMs 0.677), goal at most 40.0 mW
setup, slow, func              +0.196 ns
hold, worst (fast, func)       +0.063 ns
clk_core skew / insertion      0.709 / 2.586 ns (slow), own clock report
clock-pin slew, typical        280.4 ps on 101 pins (limit 150 ps)
hold cells                     3.78% of standard-cell area
typical hold                   0.114 ns func, 0.150 ns shift
starting utilization           52.36%
IR drop                        0.045%
============================== =============================================

Everything else passed, the own checks too (floorplan rules, utilization,
hold area, typical hold, scan shift and both four-state runs). The slew
misses sat on the small gated trees that the tree builder left without
sink clusters, which tree-1 found and mended (runs/tree-1.rst), and the
pending row of the power goal was removed. Run full-17 follows with both.
