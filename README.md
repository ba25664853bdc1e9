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

The routed block of run full-3: the four line RAMs in two facing rows along
the bottom with their channel between them, the burst and tap RAMs on the top
edge, the logic in the upper arm and the column under the notch, and the
notch at the upper right kept free for the DDC.

Status
------

The design is **not signed off**. Run full-3 is one `make signoff` from a
clean checkout of commit `76023ce` (flow, ECO stage, sign-off in both modes
at every corner, own checks). Slack, electrical and crossings failed in it,
so it cannot be signed off. It routed clean
(LVS clean, no router violation or antenna fault; the sign-off DRC had not
finished when this was written, and full-2's was clean) and passed the bench, coverage,
mutants, equivalence, gate-level simulation, structure, recovery and hold at
every corner and mode. Sign-off still fails on setup at the slow corner
(-0.028 ns on 2 endpoints), one clock buffer's fanout, one RAM output's
capacitance, clock-pin slew at the typical corner, static IR drop, the
crossing list, and the `bench_pulse_cycles` goal that one lane cannot meet.
Every miss stands in `signoff/pending` with its figure, and `runs/full-3.rst`
has the record.

Commits after `76023ce` carry fixes for some of these that no full run has
built yet: the crossing list (`signoff --only crossings` on the full-3
database passes), the split of clock nets over eight loads, a 1.15 RC margin
in the ECO round and a one-hot tap fetch in the solver.

Closed:

- specification, reference model, RTL, testbench and constraints for both modes
- full-size synthesis, the L floorplan, scan chains, clock trees, routing, fill and GDS
- placed clk_core WNS within 0.42 ns of the period (-0.063 ns, full-3)
- reset recovery at every corner (full-3)
- hold at every corner and mode, and hold-fixing cells under 10% of standard-cell area
- typical-corner hold, four-state simulation, floorplan rules
- `make signoff` end to end in one command from a clean checkout (full-3)
- coverage and mutants in CI

Open:

- setup at the slow corner, -0.028 ns (the solver's tap fetch)
- fanout of `clkbuf_0_mom_clock` (16 against 8) and the capacitance of one RAM output (64.16 fF against 64)
- clock-pin slew at the typical corner (205.8 ps against 150 ps, 6 pins beside the line RAMs)
- static IR drop of 4.24% (VSS) and 5.24% (VDD), worst just above line RAM0
- clock skew (0.687 ns) and insertion (3.044 ns clk_core, 3.416 ns scan_clk) at the slow corner
- the scan shift simulation, which stopped at its 300 s time-out on the
  full-3 database while the sign-off DRC ran beside it (full-2: pass)
- `bench_pulse_cycles` above 48,000 at one lane (see below)
- five surviving mutants (15, 16, 21, 92, 109): three change nothing at the
  ports, and two show only with `clk_core` stopped, which the interface does
  not describe
- hand-off LEF with the L footprint, Liberty per mode, exported SDC
- the sign-off DRC of full-3, which did not finish: one of its rule groups
  was still running after 2.5 hours when the session ended, where full-2's
  whole DRC took 81 minutes, so the own checks after it did not run either

The locked limits set `cells = 62000`, twice the requirements' estimate of
about 31,000 cells. The lane count was chosen against 31,000, and this is
listed as an open item.

RTL freeze
----------

The RTL is frozen at commit `3d50481`. Later RTL changes need a reason from
a report, a review or a failing test. Two have been made since:

| commit | change | reason |
|---|---|---|
| `0629fb7` | one-hot copy of the solver's slot count for the operand select | full-2 setup, -0.881 ns from `slot_group` to `mac_operand_a` |
| `4009a38` | one-hot copy of `pipe_group[2]` for the solver's tap fetch | full-3 setup, -0.028 ns from `pipe_group` to `weight_current` |

The first raised the synthesized count to 46,013 cells. At the freeze commit
and `LANES` = 1:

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

Figures are from run full-3 (one `make signoff` at commit `76023ce`) unless
the row says otherwise. Sign-off figures come from the `signoff` command, own
figures from the scripts named, which read the ECO database with SPEF at
1.11 (slow), 1.0 (typical) and 0.89 (fast) times nominal RC.

| target | limit | measured | source |
|---|---|---|---|
| clk_core period | 8.333 ns | 8.333 ns | constraints |
| setup, slow corner, func | >= 0 | -0.028 ns (2 endpoints) | sign-off slack |
| recovery, slow corner | >= 0 | met | sign-off slack |
| hold, slow, typical, fast, both modes | >= 0 | met (fast hold 0.084 ns in the ECO round) | sign-off slack |
| typical-corner hold | >= 0 | 0.158 ns func, 0.209 ns shift | scripts/typical_hold.tcl |
| setup uncertainty, hold uncertainty | 3% of period, 50 ps | as constrained | sign-off sdc (pass) |
| skew per clock, shift included | < 0.6 ns | 0.687 ns clk_core and scan_clk (slow), 0.482 (typical), 0.380 (fast) | scripts/clock_report.tcl |
| insertion per clock | < 2.7 ns | 3.044 ns clk_core, 3.416 ns scan_clk (slow) | scripts/clock_report.tcl |
| hold-fixing cells, all corners and modes | < 10% of cell area | 2.73% (1,400 cells, 22,843 um²) | scripts/hold_area.tcl |
| starting utilization | 52% | 51.92% of the L core | scripts/check_floorplan.tcl |
| static IR drop per rail | < 3% | 4.24% VSS, 5.24% VDD | sign-off ir |
| placed clk_core WNS | >= -0.42 ns | -0.063 ns | scripts/placed_report.tcl (trial of 5aa25a0, same flow) |
| cells after synthesis | about 31,000 | 46,013 at LANES = 1 | synthesis report |
| bench_pulse_cycles | <= 48,000 | 111,921 (one lane) | sign-off bench |
| coverage, lines and branches | >= 90% | 100%, 99.66% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| DRC, LVS | clean | DRC not finished at this commit (full-2: clean), LVS clean | sign-off drc, lvs |
| routing and antennas | clean | clean | sign-off routing, antenna |
| scan chains | 8, domain-pure | 342, 66, 1,002 x 2, 1,001 x 4 (shift simulation timed out) | tests/scan_shift, scripts/check_floorplan.tcl |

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
and four-state simulations). In run full-3 at 8 threads the flow took 78 minutes
and the ECO stage 40. The sign-off command ran for almost three hours
without finishing, one DRC rule group alone for over 2.5 hours.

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
