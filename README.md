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

The routed block of run full-4: the four line RAMs in two facing rows along
the bottom with their channel between them, the burst and tap RAMs on the top
edge, the logic in the upper arm and the column under the notch, and the
notch at the upper right kept free for the DDC.

Status
------

The design is **not signed off** yet. The last complete run is full-5, one
`make signoff` from a clean checkout of `14d3002`: SIGNOFF FAIL only on
pending rows that nothing failed any more, with setup at the slow corner
(-0.105 ns on 2 endpoints) and the throughput goal open, and every own
check passing (runs/full-5.rst).

Since then:

- the tap word select reads a one-hot copy of the solver's count
  (`f89e0b7`), which took the count out of the worst placed paths
  (runs/place-5.rst), and the ECO round resizes weak drivers on missed paths
  (runs/full-5b.rst: -0.105 -> +0.136 ns on full-5's database)
- the box and notch are frozen at full-5's figures (`flow/outline.tcl`)
- the bench runs the one-lane workload at its rated 500 us PRT:
  `bench_pulse_cycles` 58,389 against 60,000; the 400 us run stays as an
  overload run with its drop checked
- mutants: 28 of 30 and 19 of 20 caught; 15, 16 and 109 are argued
  equivalent in the plan's verification notes
- clock leaves are moved to the middle of their loads (runs/clock-2.rst)
- every own check is seen to fail on a planted fault (runs/own-faults.rst),
  and `make views` builds and checks the hand-off views (runs/views-check.rst)

Run full-8, one `make signoff` from a clean checkout of `3fe6cf3` at 8
threads, is under way. Its preview on `a349cfd` (same layout up to the ECO
round) stopped in the ECO round on a port-driven net, which `3fe6cf3`
mends. That preview, routed and read at 1.15 times nominal RC at the slow
corner, gave clk_core 0.487 / 2.534 ns and scan_clk 0.487 / 2.563 ns of skew
and insertion.

Open:

- sign-off of the current layout (run full-8)
- the kit's extra DRC rule groups: sign-off leaves them out (`[decks]
  extra_rules = false`), as a release of over 10,000 cells does. In full-3
  they ran for over 2.5 hours without finishing; the groups that finished
  there had no marker, and the latch-up group (LU.c, LU.c1) did not finish.
- the timing models' clock-to-output leaves out the port wire (up to
  0.57 ns optimistic at the slow corner, doc/integration.rst)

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

Figures are from run full-4 (one `make signoff` at commit `838a784`) unless
the row says otherwise. Sign-off figures come from the `signoff` command, own
figures from the scripts named, which read the ECO database with SPEF at
1.11 (slow), 1.0 (typical) and 0.89 (fast) times nominal RC.

| target | limit | measured | source |
|---|---|---|---|
| clk_core period | 8.333 ns | 8.333 ns | constraints |
| setup, slow corner, func | >= 0 | -0.229 ns (3 endpoints) | sign-off slack |
| recovery, slow corner | >= 0 | 1.875 ns | sign-off slack |
| hold, slow, typical, fast, both modes | >= 0 | met, worst 0.053 ns (fast) | sign-off slack |
| typical-corner hold | >= 0 | 0.144 ns func, 0.147 ns shift | scripts/typical_hold.tcl |
| setup uncertainty, hold uncertainty | 3% of period, 50 ps | as constrained | sign-off sdc (pass) |
| skew per clock, shift included | < 0.6 ns | 0.651 ns clk_core, 0.698 ns scan_clk (slow), 0.465 (typical), 0.364 (fast) | scripts/clock_report.tcl |
| insertion per clock | < 2.7 ns | 2.746 ns clk_core, 3.162 ns scan_clk (slow) | scripts/clock_report.tcl |
| hold-fixing cells, all corners and modes | < 10% of cell area | 2.83% (1,456 cells, 23,776 um²) | scripts/hold_area.tcl |
| starting utilization | 52% | 51.74% of the L core | scripts/check_floorplan.tcl |
| static IR drop per rail | < 3% | 0.148% VSS, 0.141% VDD | sign-off ir |
| placed clk_core WNS | >= -0.42 ns | -0.063 ns | scripts/placed_report.tcl (trial of 5aa25a0 before full-3; not run in full-4) |
| cells after synthesis | about 31,000 | 46,387 at LANES = 1 | sign-off design figures |
| bench_pulse_cycles | <= 48,000 | 111,921 (one lane) | sign-off bench |
| coverage, lines and branches | >= 90% | 100%, 99.66% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| DRC, LVS | clean | clean (DRC: the kit's main rules) | sign-off drc, lvs |
| routing and antennas | clean | clean | sign-off routing, antenna |
| power | | 54.9 mW | sign-off power |
| scan chains | 8, domain-pure | 342, 66, 1,004 x 6, shift simulation pass | tests/scan_shift, scripts/check_floorplan.tcl |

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
and four-state simulations). In run full-4 at 8 threads the whole command
took 165 minutes: the flow 81, the ECO stage 37, the sign-off command 24 and
the own checks 23.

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
