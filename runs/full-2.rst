Second full pass (full-2)
=========================

Run full-2 built commit ``ee18ea5`` from a clean checkout to GDS
(``make final``, 8 threads, 53 minutes), then ran the ECO stage of commit
``6462b6b`` (``make eco``), the sign-off command (configuration of
``f502f04`` on ``6_final.odb``, and of ``6462b6b`` on ``7_eco.odb`` for the
checks that the ECO changes) and the own checks of ``3b63292`` on
``7_eco.odb``. It carries every fix that full-1 called for
(runs/full-1.rst).

Flow
----

=========================================== ============== ==============
figure                                      full-1         full-2
=========================================== ============== ==============
placed clk_core WNS / TNS (slow, own)       -1.120 / -21.2 -0.044 / -0.110
worst A_DOUT capture, placed                0.332 ns       0.255 ns
channel density, placed                     27.6%          27.9%
global route overflow, resources used       0, 26.81%      0, 27.78%
detailed route violations, antennas         0, 0           0, 0
hold cells (own script), share of cells     666, 1.33%     1,388, 2.72%
utilization of the L core, final            56.70%         57.17%
=========================================== ============== ==============

The ECO stage found setup at -0.2534 ns (slow, nominal RC) and hold at
+0.0203 ns (fast). Its timing repair crashed (SIGSEGV in ``repair_timing``
after RSZ-0074 in full-1), so it now runs only on request. It renamed four
nets that had the names of the scan delay cells that ``flow/cts_post.tcl``
inserts, because sign-off's extraction had read their SPEF nodes as pins
and left two nets without parasitics::

    FAIL  parasitics   fail slow_1p08V_125C: 2 of 47701 loaded nets have no or partial parasitics
                       (unrouted or open?): u_smp_clock_mux.u_mux_scan_delay_1, u_smp_clock_mux.u_mux_scan_delay_0

On ``7_eco.odb`` that check passed. New runs name those nets apart.

Sign-off
--------

============ =================================== ===================================
check        full-1                              full-2
============ =================================== ===================================
setup        -1.046 ns, 43 endpoints             -0.881 ns, 31 endpoints
recovery     -0.150 ns, 8 endpoints              -0.173 ns, 9 endpoints
hold         -0.101 ns (slow), 1 endpoint        every corner and mode met
output hold  -0.744 ns in shift, 37 ports        met
port skew    1.344 ns in shift (at most 1.2)     met
clock slew   168.6 ps at typical, 2 pins         208.1 ps at typical, 1 pin
electrical   19 pins over capacitance (slow)     6 pins over capacitance, 27 over slew (slow)
crossings    2 items failed                      passed
structure    constant gate_data[35]              passed
ir           4.64% VSS, 4.32% VDD                3.67% VSS, 4.19% VDD
drc          passed (4842 s)                     passed (4882 s)
============ =================================== ===================================

The whole sign-off run read ``6_final.odb``. Its netlist checks (structure,
crossings, equivalence, rtl, gate simulation, power and ir) stopped because
Yosys would not read a netlist in which a net and a cell share a name::

    ERROR: Cannot add cell `\u_mom_clock_mux.u_mux_scan_delay_0' because a signal with the same name was already created

Those checks, and parasitics, slack, clocks and electrical, were run again
with ``--only`` on the ECO database, where they passed or failed as listed
here. The ECO database first failed the routing check with 7,744 Min_Area
faults on Metal2 (1,387 on Metal3, 448 on Metal4). The stage had written it
after ``extract_parasitics``. Written before extraction, with nothing else
changed, it passed the routing check (6 of 6 items). The netlist checks
above ran on the first ECO database, whose netlist is the same.

Remaining items of full-2::

    fail setup/func/slow_1p08V_125C: -0.88072 ns, u_lms_solver.slot_group[2] to u_lms_solver.mac_operand_a[4]; 31 of 13222 endpoints miss
    fail recovery/func/slow_1p08V_125C: -0.17286 ns, u_core_reset_sync.stage[1] to u_equalizer.tap[134]/RESET_B; 9 of 4221 endpoints miss
    fail slew/func/slow_1p08V_125C: 27 pins over; worst u_equalizer.sample[480]/D 3.54 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst _47799_/Y 317.4 fF (at most 300), u_line_ram2.u_macro/A_DOUT[43] 76.25 fF (at most 64)
    fail slew/func/typ_1p20V_25C: u_line_ram1.u_macro/A_MEN 0.4955 ns (at most 0.476)
    fail slew/func/typ_1p20V_25C: 208.09 ps (at most 150), u_line_ram0.read_data[21]/CLK
    fail drop/VSS: 3.6692 % (at most 3), 44 mV at u_line_ram0.read_data[14] (184.765, 230.445)
    fail drop/VDD: 4.1926 % (at most 3), 50.3 mV at u_line_ram0.u_macro (180.132, 226.683)

Own checks
----------

=============================== ================== ==================
check                           full-1             full-2
=============================== ================== ==================
clk_core skew / insertion, slow 0.540 / 3.034 ns   0.590 / 2.943 ns
scan_clk skew / insertion, slow 1.731 / 4.042 ns   0.590 / 3.414 ns
clk_smp, clk_mom insertion      0.90, 0.80 ns      0.85, 0.78 ns
hold cells needed, worst        0.63% (fast func)  0.47% (fast func)
typical hold, func and shift    -0.072, -0.503 ns  0.097, 0.097 ns
scan shift simulation           pass               pass (8 chains, RAMs unchanged)
four-state simulation           pass               pass (synthesized and ECO netlists)
floorplan rules                 pass               pass
=============================== ================== ==================

Diagnosis
---------

- The setup misses are the solver's operand select: ``slot_group`` decodes
  into the multiplexers of ``mac_operand_a`` and ``mac_operand_b``. Repair
  met them in the flow's nominal view (+0.140 ns after global routing) but
  not at sign-off's maximum RC. The fix is in the RTL: a registered one-hot
  slot select.
- Recovery misses come from one reset synchronizer driving 4,221 reset pins
  through a buffer tree. A reset tree with a margin of its own, or a second
  synchronizer stage per region, is the next step.
- The slew and capacitance misses are nets that repair after global routing
  left just under the limit in the nominal view, and RAM outputs (A_DOUT)
  that drive their capture flops across the channel. The RAM outputs need
  a buffer at the pin.
- The drop fell from 4.64% to 3.67% on VSS with the TopMetal1 pitch halved,
  and barely moved on VDD (4.32% to 4.19%). Its worst point is now at the
  supply pins of ``u_line_ram0``, so the RAMs' Metal5 grid (2 um stripes at
  20 um) is the next thing to widen.
- Insertion fell by 0.09 ns only with repeaters every 200 um. The trunk from
  the left edge to the root at the centroid of the sinks costs about 1.2 ns
  at the slow corner (port, mux and three balancing buffers), and the gated
  branches add a level. A shorter trunk or a larger leaf fanout is next.
  scan_clk insertion adds the wire from its pin to the three muxes.

Not run: the ECO's timing repair to completion, the hand-off LEF with the L
footprint, and Liberty views per mode.

``runs/signoff.csv`` was written by ``signoff run --record`` from the whole
sign-off run of full-2.
