palermo-peq
===========

`palermo_peq` is the chirp-and-droop equalizer of a weather radar receiver
SoC, built as one flat hard block in IHP SG13G2 at 120 MHz. Every magnetron
pulse starts at a random phase, chirps and droops, so its burst is sampled
ahead of the echoes. The block takes the DDC's complex baseband, stores the
burst, takes its phase by CORDIC, fits a 16-tap complex inverse FIR to a
stored target by delayed LMS, rotates the taps by the burst's phase and
filters the pulse's range line with them. Lines leave on a valid/ready port
to the moment processor, each behind a status header. Six kit SRAMs hold two
range lines, two burst windows with two target banks, and eight tap sets.

Three functional clocks are asynchronous to each other (`clk_core` 120 MHz,
`clk_smp` 40 MHz, `clk_mom` 100 MHz), and `scan_clk` drives every flop in
shift. The outline is an L around the DDC's notch.

![Routed layout](runs/routed_layout.png)

The routed block of run full-2: the four line RAMs in two facing rows along
the bottom with their channel between them, the burst and tap RAMs on the top
edge, the logic in the upper arm and the column under the notch, and the
notch at the upper right kept free for the DDC.

Status
------

The design is **not signed off**. The latest full pass, run full-2
(RTL and flow of commit `ee18ea5`, sign-off configuration of commit
`6462b6b`, ECO stage of commit `60535a5`), routed clean (no DRC marker from the router, no antenna
fault, LVS clean) and passed the bench, coverage, mutants, equivalence,
gate-level simulation, crossings and hold at every corner and mode. Sign-off
still fails on setup at the slow corner, reset recovery, static IR drop
(3.67% and 4.19% against 3%), a few slew and capacitance limits, one
clock-pin slew, and the `bench_pulse_cycles` goal that one lane cannot
meet. Every miss stands in `signoff/pending` with its
figure. Records of the runs are in `runs/`, with the table in
`runs/runs.csv`.

Closed:

- specification, reference model, RTL, testbench and constraints for both modes
- full-size synthesis, the L floorplan, scan chains, clock trees, routing, fill and GDS
- placed clk_core WNS within 0.42 ns of the period (-0.044 ns, full-2)
- hold-fixing cells under 10% of standard-cell area at every corner and mode
- typical-corner hold, scan shift simulation, four-state simulation, floorplan rules
- coverage and mutants in CI

Open:

- setup (-0.881 ns) and recovery (-0.173 ns) at the slow corner with maximum RC
- slew and capacitance on 27 and 6 pins, clock-pin slew at the typical corner
- static IR drop of 3.67% (VSS) and 4.19% (VDD), worst at the line RAMs' own supply pins
- clk_core insertion (2.943 ns) and scan_clk insertion (3.414 ns) above 2.7 ns
- `bench_pulse_cycles` above 48,000 at one lane (see below)
- the ECO stage's timing repair, which stopped on both routed databases
- hand-off LEF with the L footprint, Liberty per mode, exported SDC
- `make signoff` has not yet run end to end in one command: full-2 ran its
  stages one after another from clean checkouts of the commits named above

The locked limits set `cells = 62000`, twice the requirements' estimate of
about 31,000 cells. The lane count was chosen against 31,000, and this is
listed as an open item.

RTL freeze
----------

The RTL is frozen at commit `3d50481`. Later RTL changes need a reason from
a report, a review or a failing test (the setup misses above are one). At
that commit and `LANES` = 1:

| figure | value |
|---|---|
| synthesized cells | 45,958 (34,917 logic, 11,039 buffers, 2 ties) |
| synthesized standard-cell area | 662,997 um² (90,559 um² of it ABC buffers, which the floorplan removes) |
| macro area | 700,387 um² (six kit SRAMs) |
| area placed at the floorplan | 1,389,897 um² (cells, one tie per load, scan flops, macros) |
| L core at 52% utilization | 2,680,872 um² (51.84%) |
| box (die) | 2,217.12 x 1,477.98 um, 3,276,859 um² |
| notch | 776.16 x 665.28 um, 516,364 um² |
| L area | 2,760,495 um² |

The lane count is 1 because it comes nearest the estimate of 31,000 cells
(runs/lanes.rst). One lane sustains a PRF of 2 kHz, not 2.5 kHz, so the
workload at a 400 us PRT overloads the array and the pulse latency figure is
111,921 cycles against the specification's 48,000. The lane regression
(`tb/run_lanes.sh`) gives 41,769 cycles at two lanes.

Targets and results
-------------------

Figures are from run full-2 (commit `ee18ea5`, sign-off configuration of
`6462b6b`, ECO stage of `60535a5`) unless the row says otherwise. Sign-off figures come from the `signoff`
command, own figures from the scripts named.

| target | limit | measured | source |
|---|---|---|---|
| clk_core period | 8.333 ns | 8.333 ns | constraints |
| setup, slow corner, func | >= 0 | -0.881 ns (31 endpoints) | sign-off slack |
| recovery, slow corner | >= 0 | -0.173 ns (9 endpoints) | sign-off slack |
| hold, slow, typical, fast, both modes | >= 0 | met | sign-off slack |
| typical-corner hold | >= 0 | 0.097 ns (func and shift) | scripts/typical_hold.tcl |
| setup uncertainty, hold uncertainty | 3% of period, 50 ps | as constrained | sign-off sdc (pass) |
| skew per clock, shift included | < 0.6 ns | 0.590 ns (clk_core, scan_clk, slow) | scripts/clock_report.tcl |
| insertion per clock | < 2.7 ns | 2.943 ns clk_core, 3.414 ns scan_clk (slow) | scripts/clock_report.tcl |
| hold-fixing cells, all corners and modes | < 10% of cell area | 2.72% (1,388 cells, 22,666 um²) | scripts/hold_area.tcl |
| starting utilization | 52% | 51.84% of the L core | flow/floorplan_size.tcl |
| static IR drop per rail | < 3% | 3.67% VSS, 4.19% VDD | sign-off ir |
| placed clk_core WNS | >= -0.42 ns | -0.044 ns | scripts/placed_report.tcl |
| cells after synthesis | about 31,000 | 45,958 at LANES = 1 | runs/lanes.rst, commit 3d50481 |
| bench_pulse_cycles | <= 48,000 | 111,921 (one lane) | sign-off bench, commit d72894f |
| coverage, lines and branches | >= 90% | 100%, 99.66% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off mutants |
| DRC, LVS | clean | clean (KLayout deck, 4,882 s), clean | sign-off drc, lvs |
| routing and antennas | clean | clean | sign-off routing, antenna |
| scan chains | 8, domain-pure | 342, 66, 999 x 4, 998 x 2 | tests/scan_shift, scripts/check_floorplan.tcl |

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and the check of the generated bench cases,
then `signoff run signoff/palermo_peq.toml --only lock,design,bench,coverage,mutants`,
then the flow through detailed placement with `signoff run --early` on the
placed database and the floorplan rule script (`scripts/check_floorplan.tcl`).
From a clean clone it took 8 to 12 minutes on 4 cores.

`make signoff` rebuilds the design from the RTL to GDS, runs the ECO stage,
the full sign-off and the project's own checks (floorplan rules,
utilization, hold-fixing area, typical hold, skew and insertion, scan shift
and four-state simulations). It takes about two and a half hours, most of it
in the sign-off DRC.

Tools that the project needs, where they are installed on the build machine:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS means signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with `read_slang`,
  and the IHP SG13G2 kit with its SRAMs (`$PDK_ROOT`)
- Verilator and Icarus Verilog
- Python 3 (standard library only) and GNU make

Layout of the repository:

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the lane regression |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated bench cases, the scan shift and four-state simulations |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's wrapper |
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock and repair hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
