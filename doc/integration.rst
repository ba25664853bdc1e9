palermo_peq integration
=======================

palermo_peq is a flat hard block of the receiver SoC. It sits beside the DDC,
which takes the notch of the block's L outline, receives the DDC's samples on
``clk_smp``, and sends each equalized range line to the moment processor on
``clk_mom``. Ports, registers, resets and shift are specified in the
interface note, and the floorplan and clocking in the plan.

The views described here are those of release 1.0, commit e54edbb. They
come from the ECO database of run full-11, one ``make signoff`` of that
commit that gave SIGNOFF PASS (runs/full-11.rst), built by ``make views``
of the same checkout (run views-3). That database has the same SHA-1 as
the one of run full-9 (``make signoff`` of eb0456b, runs/full-9.rst), and
views-3's models, LEF, SDC and netlists are byte for byte those that
``make views`` of 0794349 built on full-9's database (run views-2). Figures
named full-9 or views-2 below therefore hold for the release as well. Every
figure in this note names the run that made it.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's RTL with three repairs of the
gate stream's dropped counts, signed off at commit ``5c2d3fd`` by run
full-20 (runs/full-19.rst). The outline, the notch and every pin are
release 1.1's: ``make views`` of that database holds the LEF's pins to
release 1.1's list (run views-7). Every cell inside is placed anew, so
release 1.2's timing models, netlists and SPEF do not apply to it.

- Ports. After ``rst_mom_n`` clears output that was not yet taken, the next
  line info word counts exactly the pulses dropped since the last header
  that the moment processor took. Release 1.2 could count too few (an info
  word cleared from the formatter's queue, or a second reset soon after a
  first) or too many (the info word of a header that was taken). Nothing
  else changes at the ports.
- Power at the sign-off workload: 23.238 mW.
- Clocks at the slow corner: ``clk_core`` skew 0.467 ns and insertion
  2.395 ns, ``scan_clk`` 0.484 and 2.435 ns, ``clk_smp`` 0.249 and
  1.130 ns, ``clk_mom`` 0.069 and 0.847 ns, by ``make clock-report`` on
  full-20's database.
- Scan: the six ``clk_core`` chains hold 1,025, 1,025, 1,025, 1,025, 1,024
  and 1,024 flops, so a full load still takes 1,025 ``scan_clk`` cycles.
  Chain 0 (``clk_smp``) holds 390 flops and chain 1 (``clk_mom``) 71.
- Spare cells: as in release 1.2.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function with three repairs,
signed off at commit ``27fb06f`` by run full-18 (runs/full-17.rst). The
outline, the notch and every pin are release 1.1's: ``make views`` of that
database holds the LEF's pins to release 1.1's list (``LEF PINS PASS: 100
pins equal to scripts/views/release_1.1_pins.txt, shapes included``, run
views-6), and its own check passed (``slow Liberty setup within 0.02 ns and
clock-to-output from -0.05 to +0.02 ns of the database``). Every cell inside
is placed anew, so release 1.1's timing models, netlists and SPEF do not
apply to it.

- Ports. After ``rst_mom_n`` clears output that was not yet taken, the next
  line header sets ``OUTPUT_LOST`` and carries the events of the headers
  cleared, and its info word counts their dropped pulses too. After a loss
  inside a burst, the rest of the burst is dropped up to its echo packet
  also when configuration or reserved words come inside it. The interface
  note gives both rules. A word takes four more cycles of its write clock
  through each FIFO.
- Power at the sign-off workload: 23.258 mW (release 1.1: 53.9 mW, run
  full-12).
- Clocks at the slow corner: ``clk_core`` skew 0.576 ns and insertion 2.468 ns
  (release 1.1: 0.471 and 2.548), ``scan_clk`` 0.576 and 2.507 ns (0.493
  and 2.528), ``clk_smp`` 0.260 and 1.168 ns, ``clk_mom`` 0.065 and
  0.843 ns, by ``make clock-report`` on full-18's database.
- Scan: the six ``clk_core`` chains hold 1,025, 1,025, 1,024, 1,024, 1,024
  and 1,024 flops, so a full load takes 1,025 ``scan_clk`` cycles (41.0 us
  at 25 MHz). Chain 0 (``clk_smp``) holds 390 flops and chain 1
  (``clk_mom``) 71 (views-6).
- Spare cells: 399 combinational spares in clusters over the rows (nand2,
  nor2, inv, buf, mux2 and a21oi, inputs tied low), named ``spare_`` and
  ``dont_touch``, for a metal ECO. There is no spare flop.

Release 1.1
-----------

Release 1.1 adds one read-only register and changes nothing else that the
chip sees. It is an ECO on release 1.0's routed database, signed off at
commit ``cf62e27`` by run full-12 (runs/eco-saturated.rst), so the outline,
the notch, every pin and every released cell stay where they were. ``make
release RELEASE=1.1`` rebuilds it from that commit in
``build/release_1.1/tree``, and ``make eco-views`` there builds its views
with the same rules and check as below and holds the LEF's pins to release
1.0's (``LEF PINS PASS: 100 pins equal, shapes included`` in views-4 and
views-5). Release 1.1's pin list is committed as
``scripts/views/release_1.1_pins.txt``, and ``make views`` holds every later
LEF to it.

- Register ``SATURATED`` (0x0F, read-only, reset 0 by ``rst_core_n`` only)
  counts the gates that the equalizer hands over with I or Q at full scale
  (0x7FFF or 0x8000), saturating at 65,535. Its exact rules are in the
  interface note. Reads of 0x0F returned 0 in release 1.0.
- The six ``clk_core`` chains hold 1,008 flops each (1,006 and 1,005 in
  release 1.0), so a full load takes 1,008 ``scan_clk`` cycles (40.32 us at
  25 MHz). Chains 0 and 1 keep 342 and 66 flops.
- Clocks at the slow corner: ``clk_core`` skew 0.471 ns and insertion
  2.548 ns (release 1.0: 0.469 and 2.534), ``scan_clk`` 0.493 and 2.528 ns
  (0.492 and 2.511). Typical and fast change by at most 0.017 ns. The other
  clocks change by at most 0.002 ns.
- Port timing at the slow corner, from the port timing that ``make
  eco-views`` reads on both releases' views: in ``func`` the functional
  ports moved by at most 0.001 ns and the scan ports by -0.012 to +0.040 ns.
  In ``shift`` every output moved by +0.017 to +0.025 ns and every input by
  -0.022 to +0.031 ns, because the shift constraints refer to the mean
  ``scan_clk`` arrival, which the new sinks moved.

Views
-----

``make views`` reads the ECO database (``build/flow/.../eco/6_final.*``,
written by ``make eco``) and never starts the flow. It stops with a message
when that database is missing. ``VIEWS_ODB`` points it at another
``6_final.odb``, beside which the GDS and SPEF files are expected. Every view
goes into ``build/views/``, and the folder is emptied first.

.. list-table::
   :header-rows: 1

   * - file
     - contents and origin
   * - ``palermo_peq.gds``
     - the ECO variant's ``6_final.gds`` with the kit RAMs merged, as
       sign-off read it for DRC and LVS
   * - ``palermo_peq.lef``
     - abstract written from the database by ``scripts/views/abstract.tcl``
   * - ``palermo_peq_MODE_CORNER.lib``
     - timing models for ``func`` and ``shift`` at ``slow``, ``typ`` and
       ``fast``, by ``write_timing_model`` (``scripts/views/timing_model.tcl``)
   * - ``palermo_peq.v``
     - netlist without supply pins
   * - ``palermo_peq_pg.v``
     - netlist with ``VDD`` and ``VSS``
   * - ``palermo_peq_CORNER.spef``
     - copies of the ECO SPEF files at 1.11 (``slow``), 1.00 (``typ``) and
       0.89 (``fast``) times the nominal RC, extracted by OpenRCX
   * - ``palermo_peq_MODE.sdc``
     - each mode's constraints, exported to stand alone
   * - ``integration_tables.rst``
     - the pin, strap and chain tables of this note

Both netlists leave out fill, antenna and other physical-only cells, as the
flow's own ``6_final.v`` does. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C).

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own, with one corner's
Liberty files, that corner's SPEF and propagated clocks. With several corners
loaded, every model would get the slow clock-to-output. The session reads a
copy of the mode's SDC without ``set_driving_cell`` and ``set_load``, made
under ``build/views/work/``, because ``write_timing_model`` would count the
clock port's driving cell into every arc, and the SDC's 10 fF output load
into every output table on top of the table's own load (run full-9: 0.033
to 0.047 ns of clock-to-output at the slow corner).

- The models carry no on-chip variation derate. The chip applies its own
  derate to them as to any cell, and the view check confirms that input
  setup then equals the database's to the picosecond.
- The output tables are built from the port buffer with the table's load and
  leave out the wire from that buffer to the pin. The flow places each port
  buffer beside its pin (``flow/port_place.tcl``), within 40 um in run
  full-9, so that wire is short: the slow models read clock-to-output 0.008
  to 0.019 ns under the database (views-2). Before that change the wire
  cost up to 0.727 ns (``scan_out[2]``, run full-8).
- The kit characterizes its RAMs at -55 C only, so the fast models pair
  -40 C cells with -55 C RAM views. They are estimates, and each fast file
  says so in its header comment and its ``comment`` attribute.

Constraints
~~~~~~~~~~~

``scripts/views/export_sdc.tcl`` runs each mode's SDC in a Tcl interpreter
whose SDC commands record their arguments, and writes the commands out with
loops and variables resolved. Every comment of the source is kept above the
commands that follow it, so each exception keeps its written reason. The
source's port delays count from the mean clock arrival through a procedure
of the sign-off tool. The export names the register that it chose at
the slow corner with ``-reference_pin`` instead, and gives its arrival in a
comment. Delays are the plain budgets (for example 10.0 ns on ``smp_data``).
The file sources nothing.

View check
~~~~~~~~~~

``make views`` ends with ``make views-check``, which runs
``scripts/views/check_views.py``. It fails on a missing file or a section that
it cannot read, and otherwise checks that:

- the LEF's pins equal the GDS labels of the top cell, on the same layer and
  inside the pin's shape, and the ports of both netlists;
- the OVERLAP footprint leaves exactly one rectangle free in the upper-right
  corner, with 35% of the width and 45% of the height to within 0.5%, no
  pin or obstruction reaches into it, and the GDS has no shape there on
  Metal1 to TopMetal2;
- the obstructions cover the L on Metal1 to Metal5 and nothing else, the
  supplies are on TopMetal1 only, and every ``smp_*`` pin lies on a notch edge;
- the slow models' input setup lies within 0.02 ns of the database's, and
  their clock-to-output between 0.05 ns faster and 0.02 ns slower, both
  timed without derates on the exported SDC.

runs/views-check.rst records the check on runs full-5 (views-1), full-9
(views-2) and full-11 (views-3), and on four bad inputs.

Outline and notch
-----------------

The box is 2,222.88 x 1,481.76 um. The notch is its upper-right 778.08 x
665.28 um, from x = 1,444.80 um and y = 816.48 um, which is 35.0% of the
width and 44.9% of the height (runs full-5, full-8 and full-9, ``make views``). The LEF gives the
box as its SIZE and the two legs as OVERLAP rectangles:

- the long leg, 0 to 2,222.88 um by 0 to 816.48 um;
- the arm, 0 to 1,444.80 um by 816.48 to 1,481.76 um.

The block holds no cell, row, wire, supply strap or fill in the notch on any
layer, so the DDC can use it whole and abut both notch edges. The
``smp_*`` pins sit on those edges, half a pin length inside the L, so the
DDC's pins can face them directly. The block routes signals on Metal2 to
Metal5, and the LEF obstructs Metal1 to Metal5 over the whole L. TopMetal1
carries only the supply straps, and TopMetal2 is left to the chip over the
whole block.

Pins
----

Pins are placed by ``flow/pins.tcl`` and snapped to tracks. The table is
written by ``scripts/views/integration_tables.tcl`` from the full-9 database
(``make views``, file ``build/views/integration_tables.rst``). Within a row
the pins are listed in their order along the edge, from left to right or
from bottom to top. Coordinates are pin centres in microns. Pins are 0.8 um
long into the block and 0.22 um wide.

============== ====== ============================================================================= ===== ================== ================ ==========
edge           layer  pins                                                                          count x (um)             y (um)           pitch (um)
============== ====== ============================================================================= ===== ================== ================ ==========
bottom         Metal2 gate_data[0:17], gate_valid, clk_mom, rst_mom_n, gate_ready, gate_data[18:35] 40    1834.08 to 2067.84 0.40             5.99
left           Metal3 scan_clk, clk_core, rst_core_n                                                3     0.40               796.32 to 836.64 20.16
left           Metal3 scan_mode, scan_en, scan_in[0:7], scan_out[0:7]                               18    0.40               841.68 to 926.52 4.99
notch, level   Metal2 smp_data[16:33]                                                               18    1451.04 to 1518.72 816.08           3.98
notch, upright Metal3 clk_smp, rst_smp_n, smp_valid, smp_data[0:15]                                 19    1444.40            822.36 to 894.60 4.01
============== ====== ============================================================================= ===== ================== ================ ==========

``clk_core`` enters at the height of the junction of the two legs. The level
notch edge is the arm's bottom edge right of x = 1,444.80 um, and the
upright one is the arm's right edge above y = 816.48 um.

Power
-----

VDD and VSS are LEF pins on the block's TopMetal1 straps, which run
vertically over the whole L (from the strap table of
``scripts/views/integration_tables.tcl``, run full-9, the same as full-8):

=== ========= ====== ========== ========== ============ =========== ================
net layer     straps width (um) pitch (um) first x (um) last x (um) y (um)
=== ========= ====== ========== ========== ============ =========== ================
VDD TopMetal1 58     2.20       37.80      42.58        2197.18     11.12 to 1470.64
VSS TopMetal1 58     2.20       37.80      23.68        2178.28     10.71 to 1471.05
=== ========= ====== ========== ========== ============ =========== ================

VDD and VSS alternate every 18.9 um. Right of x = 1,444.80 um the straps
stop below the notch. The chip connects them from TopMetal2 through TopVia2
anywhere along their length.

The static IR drop limit of the specification is 3% per rail, and the drops
of the block and the chip add, so the chip's grid must hold its own drop to
the block's pins within what the block leaves. Fed at its TopMetal1 pins,
the block dropped 0.052% on VDD (0.63 mV) and 0.045% on VSS (0.54 mV)
(sign-off ``ir`` check, run full-9).

==== ============= ================== ==========================
rail block's drop  share of the 3%    left to the chip's grid
==== ============= ================== ==========================
VDD  0.052%        1.7%               2.948%
VSS  0.045%        1.5%               2.955%
==== ============= ================== ==========================

Clocks
------

The three functional clocks are asynchronous to each other, and
``scan_clk`` drives every flop in shift. Insertion is the latest arrival of
the rising edge at a flop's clock pin from the clock port, and skew is the
latest less the earliest (``make clock-report``, ``scripts/clock_report.tcl``,
in run full-9, with each corner's SPEF and the SDC's derates). The RAM clock
pins are sinks too and lie inside the flops' spread (2.324 to 2.498 ns at
the slow corner).

======== ===== ====== ========= ==============
clock    mode  corner skew (ns) insertion (ns)
======== ===== ====== ========= ==============
clk_core func  slow   0.469     2.534
clk_core func  typ    0.305     1.599
clk_core func  fast   0.219     1.063
clk_smp  func  slow   0.064     0.870
clk_smp  func  typ    0.047     0.552
clk_smp  func  fast   0.035     0.362
clk_mom  func  slow   0.022     0.814
clk_mom  func  typ    0.020     0.514
clk_mom  func  fast   0.017     0.335
scan_clk shift slow   0.492     2.511
scan_clk shift typ    0.316     1.604
scan_clk shift fast   0.219     1.085
======== ===== ====== ========= ==============

The specification holds skew under 0.6 ns per clock and insertion under
2.7 ns, so that the chip can balance the block with its neighbours. These
figures include the SDC's ``sg13g2_buf_4`` driving cell on the clock port.
The timing models leave it out, together with the derates, and their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the latency
from the port (models of run views-2; the least value of the minimum arc's
table and the largest of the maximum arc's):

======== ===== ================ ================ ================
clock    mode  slow min/max     typ min/max      fast min/max
                                                 (estimate)
======== ===== ================ ================ ================
clk_core func  1.716 / 2.171 ns 1.093 / 1.389 ns 0.727 / 0.939 ns
clk_smp  func  0.644 / 0.729 ns 0.406 / 0.470 ns 0.271 / 0.314 ns
clk_mom  func  0.610 / 0.657 ns 0.384 / 0.422 ns 0.257 / 0.283 ns
scan_clk shift 1.843 / 2.336 ns 1.175 / 1.495 ns 0.800 / 1.013 ns
======== ===== ================ ================ ================

The RAM clock pins hang on the ``clk_core`` register tree and lie inside the
flop range above.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its own clock. The interface
note (section Resets) gives the behaviour in full. The minimum lengths are:

=========== ================================= ======================================
reset       minimum length                    clears
=========== ================================= ======================================
rst_core_n  8 ``clk_smp`` cycles (200 ns)     every ``clk_core`` register and both
                                              FIFOs' core sides
rst_smp_n   8 ``clk_smp`` cycles (200 ns)     sample port, sample FIFO write side
rst_mom_n   16 ``clk_mom`` cycles (160 ns)    gate port, gate FIFO read side
=========== ================================= ======================================

A reset of one domain alone never clears another domain's registers
asynchronously. Each FIFO side that is reset runs a handshake with the far
side, which the minimum lengths cover.

- ``rst_smp_n`` alone: the sample port drops words, and the decoder closes
  its open packet as cut. A word is accepted from the third rising
  ``clk_smp`` edge after the release.
- ``rst_mom_n`` alone: ``gate_valid`` is low, the formatter discards the rest
  of the current packet and every later one until the release, and the next
  line header sets ``OUTPUT_LOST``. ``gate_valid`` stays low for at least two
  ``clk_mom`` cycles after the release.
- ``rst_core_n`` alone: all processing stops and every word in flight is
  lost. The sample port drops words, ``gate_valid`` falls, and the first line
  header after the release sets ``RESTART``. A word is accepted from the fifth
  rising ``clk_smp`` edge after the release.

No port accepts a transfer while the logic behind it is in reset. The first
word accepted after any reset carries the loss mark.

A functional clock must keep running until its FIFO's reset exchange has
finished, at most ten ``clk_smp`` cycles (250 ns) after the later release.
If ``clk_mom`` stops earlier, the formatter goes on discarding until it runs
again, and output in that time is lost (interface note, section Stopped
clocks).

In shift every flop runs on ``scan_clk`` and takes random state. The chip
must therefore assert all three resets before it raises ``scan_mode``, lower
``scan_mode`` with all three still asserted, and hold them for their minimum
lengths afterwards. The reset synchronizers are bypassed to inactive while
``scan_mode`` is high.

Scan
----

In shift ``scan_mode`` and ``scan_en`` are 1, each domain's clock mux passes
``scan_clk``, and the RAMs are disabled, so shift never writes them. The 8
chains each stay in one clock domain, so no chain needs a lockup latch. The
table is traced from ``scan_in`` to ``scan_out`` through the database by
``scripts/views/integration_tables.tcl`` (run full-9, as in full-8), and the chains are
stitched by ``flow/scan_stitch.tcl``.

===== ============ =====
chain clock domain flops
===== ============ =====
0     clk_smp      342
1     clk_mom      66
2     clk_core     1006
3     clk_core     1006
4     clk_core     1005
5     clk_core     1005
6     clk_core     1005
7     clk_core     1005
===== ============ =====

A full load therefore takes 1,006 ``scan_clk`` cycles (40.24 us at 25 MHz).

Port timing
-----------

The block is timed to the port budgets of its SDC, which count from the mean
clock arrival at the port registers:

- ``smp_valid`` and ``smp_data`` on ``clk_smp``: input delay 10.0 ns max,
  1.0 ns min;
- ``gate_ready`` on ``clk_mom``: input delay 5.0 ns max, 1.0 ns min;
- ``gate_valid`` and ``gate_data`` on ``clk_mom``: output delay 5.0 ns max,
  0.0 ns min;
- in shift, every data port on ``scan_clk``: 10.0 ns max, 1.0 ns min on
  inputs and 0.0 ns on outputs;
- in func, the scan ports on their chain's clock with half a period, which
  is no budget of the specification because ``scan_en`` is held low.

The tables give the worst arc of each interface in the models, relative to
the clock edge at the clock port, without derates. Setup and hold are
required times at the port, and clock-to-output is at the SDC's 10 fF load.
They are written by ``scripts/views/port_tables.py`` from the views of run
views-3 (``make views`` of commit e54edbb on the full-11 database). Fast
figures are estimates because they rest on the kit's -55 C RAM views. The
last column is the database's own figure at the slow corner, from the view
check's sessions, which time the exported SDC without derates; the check
does not time hold or the reset release in the database.

.. Generated by scripts/views/port_tables.py from the views of run full-11
.. (make views at commit e54edbb). Do not edit by hand.

Functional mode:

========================== ======== ====== ====== =============== ==============
arc                        clock    slow   typ    fast (estimate) database, slow
========================== ======== ====== ====== =============== ==============
``smp_*`` setup            clk_smp  0.148  0.039  -0.003          0.148
``smp_*`` hold             clk_smp  0.410  0.267  0.180
``gate_ready`` setup       clk_mom  2.844  1.700  1.029           2.844
``gate_ready`` hold        clk_mom  -0.206 -0.094 -0.044
``gate_*`` clock-to-output clk_mom  1.733  1.059  0.678           1.739
``rst_core_n`` setup       clk_core 0.637  0.270  0.030
``rst_smp_n`` setup        clk_smp  0.127  0.037  -0.004
``rst_mom_n`` setup        clk_mom  0.387  0.190  0.087
========================== ======== ====== ====== =============== ==============

Shift:

============================ ======== ====== ====== =============== ==============
arc                          clock    slow   typ    fast (estimate) database, slow
============================ ======== ====== ====== =============== ==============
``scan_in`` setup            scan_clk -0.708 -0.507 -0.379          -0.708
``scan_in`` hold             scan_clk 1.504  1.005  0.702
``scan_out`` clock-to-output scan_clk 3.773  2.354  1.544           3.782
``smp_*`` setup              scan_clk -1.072 -0.743 -0.539          -1.072
``smp_*`` hold               scan_clk 1.630  1.049  0.716
``gate_ready`` setup         scan_clk 1.612  0.909  0.486           1.612
``gate_ready`` hold          scan_clk 1.026  0.697  0.500
``gate_*`` clock-to-output   scan_clk 2.965  1.851  1.221           2.971
============================ ======== ====== ====== =============== ==============

All figures are in ns. The reset arcs time only the release into the first
synchronizer stage, which the SDC bounds at 8.333 ns without hold.

Not run
-------

- The kit's extra DRC rule groups are not part of sign-off, as in any
  release of over 10,000 cells. They ran apart on both releases' GDS (runs
  drc-extra-1 and drc-extra-3, about three hours each) and found no marker
  (runs/drc-extra.rst).
- No chip-level flow has read the views, and the LEF has not been checked
  against the DDC's abstract.
- The view check compares the slow models with the database. The typical
  and fast models, and every hold arc, are not compared.
- The LEF carries no antenna data for its pins.
