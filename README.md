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

The routed block of release 1.0 (run full-11, the same database as run
full-9, whose picture this is): the four line RAMs in two facing rows along
the bottom with their channel between them, the burst and tap RAMs on the top
edge, the logic in the upper arm and the column under the notch, and the
notch at the upper right kept free for the DDC.

Status
------

| release | commit | signed off by | what changed |
|---|---|---|---|
| 1.0 | `e54edbb` | run full-11: `make signoff` from a clean checkout, SIGNOFF PASS (29 passed), `--release` PASS, views-3 checked | first release |
| 1.1 | `cf62e27` | run full-12: `make eco-signoff` from a clean checkout, SIGNOFF PASS of `signoff/palermo_peq_eco.toml` (30 passed, `frozen` included), `--release` PASS (31 passed), views-5 checked; extra DRC groups without a marker (drc-extra-3) | the read-only register `SATURATED` (0x0F), as an ECO on release 1.0's routed database |
| 1.2 | in work | not signed off: no routed layout yet | power recovery with release 1.1's function, pins and outline: 16 clock gates, a tree of smaller cells, spare cells |

Release 1.0 is signed off at `e54edbb` and release 1.1 at `cf62e27`. The
repository carries no tag. Release 1.2, the power recovery, is in work and
not signed off. The tree holds release 1.1's function (RTL, bench, model,
cases and interface note with the ECO's patches applied) with 16 clock
gates in place of release 1.1's four, and `signoff/palermo_peq.toml`
configures the new layout with the power goal of at most 40.0 mW at the
sign-off workload (release 1.1: 53.9 mW, run full-12). So far:

- the gated RTL is proved equal to release 1.1's synthesized netlist by
  `make equiv` (6 of 6), and the locked bench, coverage and mutants pass on
  it (runs/gating.rst)
- the power of release 1.1 is analysed by kind, unit, tree level and
  register bank with tools of our own that match sign-off within 0.06%
  (runs/power-1.1.rst), and a tree of smaller cells drew 58% less clock
  power on release 1.0's placement (runs/clock-3.rst)
- no layout of release 1.2 has been routed: the flow's tree of the gated
  netlist (trial-27, gates fed from the trunk and padded) has `clk_core`
  skew and insertion of 0.651 / 2.756 ns and `scan_clk` 0.733 / 2.879 ns at
  placement parasitics, against 0.6 / 2.7 ns (runs/gating.rst)
- that tree's power, estimated by `make power-estimate` with the
  workload's activity before routing, is 22.5 mW (trial-27; trial-18's
  tree read 22.7 mW) against release 1.1's 53.9 mW: an estimate at the
  typical corner on placement parasitics, not a sign-off figure

The figures below are those of the released layouts.

Each release is rebuilt from its own commit by

    make release RELEASE=1.0     # make signoff of e54edbb
    make release RELEASE=1.1     # make eco-signoff of cf62e27

which unpacks the commit with `git archive` into `build/release_N/tree` and
runs that commit's command there (`RELEASE_TARGET` names another of its
targets, such as `eco-synth` or `eco-views`). CI does not run it. The
scripts and patches of release 1.1's ECO (`eco/` and
`signoff/palermo_peq_eco.toml`) stay in the tree for reference. They run at
`cf62e27`, through `make release RELEASE=1.1` (`make eco-signoff`), and
neither the build nor CI uses them here. Release 1.0's unpatched sources
belong to `e54edbb`. Release
1.0's flow takes about 3.5 hours and release 1.1's about 4 (run full-12: 3 h
51 min at 8 threads).

Run full-11, one `make signoff` from a clean checkout of `e54edbb` at 8
threads with an empty build folder, gave

    SIGNOFF PASS palermo_peq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

in both modes (`func`, `shift`) at every corner, and every own check
passed (runs/full-11.rst). On the same build, `make views` built the
hand-off views and its check passed (run views-3), and `signoff run
signoff/palermo_peq.toml --release` gave SIGNOFF PASS (30 passed).
Full-11's databases have the same SHA-1 as those of run full-9 from the
floorplan to the ECO stage's final database, and its figures equal full-9's.

Run full-12, one `make eco-signoff` from a clean checkout of `cf62e27` at
8 threads with an empty build folder and an empty `HOME`, rebuilt release
1.0's ECO database with full-11's SHA-1 (`58f41377`), so release 1.0's
sign-off was left out, and made an ECO database with the SHA-1 of the
development run eco-3's (`ef18b810`). It gave the same verdict and figures
as eco-3 (runs/eco-saturated.rst), and every own check passed.
`signoff run signoff/palermo_peq_eco.toml --release` on that build gave
SIGNOFF PASS (31 passed), and `make eco-views` built and checked both
releases' views and found the LEF pins equal (run views-5). Run eco-3 gave

    SIGNOFF PASS palermo_peq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with `frozen` passing (pins, outline, placement and clock tree kept, the
new flops, two new leaf buffers, six moved sinks and 162 removed cells
listed), `cells_added` 476, `cells_removed` 162, `cells_resized` 0,
`cells_moved` 0 and `nets_rerouted` 1,118. Every own check passed on its
database. Its setup is +0.143 ns, fast hold +0.067 ns, slow `clk_core`
skew and insertion 0.471 / 2.548 ns, and every `clk_core` chain holds 1,008
flops.

Closed:

- setup, hold, recovery and removal in both modes at every corner (1.0:
  worst setup +0.150 ns, worst hold +0.068 ns; eco-3: +0.143, +0.067 ns)
- skew and insertion per clock with shift and the RAM clock pins included
  (1.0 slow: 0.469 / 2.534 ns clk_core, 0.492 / 2.511 ns scan_clk)
- clock-pin slew, fanout, capacitance, port buffers, IR drop (0.052% VDD,
  0.045% VSS)
- hold-fixing cells 2.13% of standard-cell area, typical-corner hold
  0.123 / 0.145 ns
- DRC (the kit's main rules) and LVS clean, routing and antennas clean
- the kit's extra DRC rule groups on release 1.0's GDS: no marker, 2 h 57
  min, the latch-up group alone 2 h 48 min (run drc-extra-1,
  runs/drc-extra.rst)
- throughput at the rated PRT: `bench_pulse_cycles` 58,389 against 60,000
- die area 3,293,775 um² against 3,300,000, starting utilization 51.77%
- scan shift and four-state simulations, floorplan rules
- every own check fails on a planted fault (runs/own-faults.rst)
- hand-off views built by `make views` and checked (run views-3 on
  full-11's database; doc/integration.rst)
- release 1.0: `e54edbb`; `signoff run --release` passes
- release 1.1: `cf62e27`; `make eco-signoff` from a clean checkout (run
  full-12) and `signoff run --release` pass, the views are checked and the
  LEF's pins equal release 1.0's (views-5)
- the kit's extra DRC rule groups on release 1.1's GDS: no marker, 2 h 58
  min (run drc-extra-3)
- the routed slew that full-9's global route missed is explained in
  runs/routed-slew.rst (a fanout repair after the stage's last timing, and
  Metal5 capacitance at half of extraction's)

Open:

- release 1.2: power at most 40.0 mW at the sign-off workload, a new layout
  with release 1.1's function, pins and outline. The gated RTL and the
  power tools have landed, the tree of the gated netlist misses skew and
  insertion by 0.05 to 0.18 ns on placement parasitics, and nothing is
  routed (signoff/pending)
- release 1.2's RTL draws new mutants, and survivor 97 (the staged
  target's load condition stuck at 1) is not caught by the locked bench. It
  is argued to be hidden because the burst RAM's read data holds the target
  word until the next read, which has not been proved
- the `rtl` check proves all but one of 21,003 compare points of each
  release's netlist; `u_scheduler.record_pulse[0][0]` rests on 20,000
  random cycles
- release 1.1's draw left three surviving mutants (15, 16 and 109), argued
  equivalent in the plan's verification notes; no test claims them. The
  gated RTL's draw leaves 16, 109 and 97 (above). A review draw with
  `--seed 7` caught 24 of 30 and 14 of 20, below the 85% bar, with all 12
  survivors in release 1.0 logic. A second refused commit in the 1.1 solver
  case now catches one of them (25 of 30, still below the bar), and the
  other eleven are argued from the RTL, not proved (doc/plan.rst)
- a functional clock that stops during its FIFO's reset exchange leaves the
  far side discarding until it runs again, so output is lost. A scratch
  bench showed it for `clk_mom` in both releases. The interface and the
  integration notes now state the limit, and no bench run tests it
- the fast timing models rest on the kit's -55 C RAM views and are
  estimates
- hold margins are thin (fast 0.067 ns, typical 0.121 ns in eco-3 and full-12), slow
  `clk_core` insertion is 2.548 ns against 2.7 ns, and the `gate_data`
  outputs hold by 0.009 ns in shift at the fast corner by the ECO's own
  check (runs/eco-saturated.rst)

RTL freeze
----------

The RTL is frozen at commit `3d50481`. Later RTL changes need a reason from
a report, a review or a failing test. Three have been made since:

| commit | change | reason |
|---|---|---|
| `0629fb7` | one-hot copy of the solver's slot count for the operand select | full-2 setup, -0.881 ns from `slot_group` to `mac_operand_a` |
| `4009a38` | one-hot copy of `pipe_group[2]` for the solver's tap fetch | full-3 setup, -0.028 ns from `pipe_group` to `weight_current` |
| `f89e0b7` | one-hot copy of `word_count` for the solver's tap word select | full-4 and full-5 setup, -0.105 ns from `word_count` to `seed_held` |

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

The outline was then frozen at the figures that run full-5 derived at 52%
from the netlist of `14d3002`: a box of 2,222.88 x 1,481.76 um with a notch
of 778.08 x 665.28 um (doc/plan.rst). The netlist of `3fe6cf3` fills its L
core to 51.77% at the floorplan.

The lane count is 1 because it comes nearest the estimate of 31,000 cells
(runs/lanes.rst). One lane is rated for a PRF of 2 kHz, and at its 500 us
PRT the latency is 58,389 cycles against 60,000. Two and three lanes are
rated for 2.5 kHz; at a 400 us PRT the lane regression (`tb/run_lanes.sh`)
gives 41,769 and 37,673 cycles against 48,000. The one-lane run at 400 us is
kept as an overload run, in which one pulse in eight is dropped and flagged.

Targets and results
-------------------

Figures are from run full-11 (one `make signoff` at commit `e54edbb`,
release 1.0), which equal those of run full-9 on the same database.
Sign-off figures come from the `signoff` command, own figures from the
scripts named, which read the ECO database with SPEF at 1.11 (slow), 1.0
(typical) and 0.89 (fast) times nominal RC.

| target | limit | measured | source |
|---|---|---|---|
| clk_core period | 8.333 ns | 8.333 ns | constraints |
| setup, slow corner, func | >= 0 | +0.150 ns | sign-off slack |
| recovery, removal | >= 0 | 2.686 ns, 0.237 ns | sign-off slack |
| hold, slow, typical, fast, both modes | >= 0 | met, worst 0.068 ns (fast, func and shift) | sign-off slack |
| typical-corner hold | >= 0 | 0.123 ns func, 0.145 ns shift | scripts/typical_hold.tcl |
| setup uncertainty, hold uncertainty | 3% of period, 50 ps | as constrained | sign-off sdc (pass) |
| skew per clock, shift and RAM pins included | < 0.6 ns | 0.469 ns clk_core, 0.492 ns scan_clk (slow); 0.305 / 0.316 (typical); 0.219 / 0.219 (fast) | scripts/clock_report.tcl |
| insertion per clock | < 2.7 ns | 2.534 ns clk_core, 2.511 ns scan_clk (slow) | scripts/clock_report.tcl |
| clock-pin slew | <= 150 ps | 58.0 ps | sign-off clocks |
| hold-fixing cells, all corners and modes | < 10% of cell area | 2.13% (1,088 cells, 17,767 um²) | scripts/hold_area.tcl |
| starting utilization | 52% | 51.77% of the L core | scripts/utilization.tcl, scripts/check_floorplan.tcl |
| die area | <= 3,300,000 um² | 3,293,775 um² | sign-off goals |
| static IR drop per rail | < 3% | 0.052% VDD, 0.045% VSS | sign-off ir |
| cells after synthesis | about 31,000 (ceiling 62,000) | 46,406 at LANES = 1 | sign-off size |
| bench_pulse_cycles | <= 60,000 | 58,389 (one lane, 500 us PRT) | sign-off bench, goals |
| coverage, lines and branches | >= 90% | 100%, 99.66% | sign-off coverage |
| mutants | 85%, 70% | 28 of 30, 19 of 20 | sign-off mutants |
| DRC, LVS | clean | clean (DRC: the kit's main rules) | sign-off drc, lvs |
| routing and antennas | clean | clean | sign-off routing, antenna |
| power at the sign-off workload | <= 40.0 mW (release 1.2 goal) | 53.7 mW (1.0, full-11), 53.9 mW (1.1, full-12); 1.2 not routed (estimate after the tree 22.5 mW, trial-27) | sign-off power, goals; make power-estimate |
| scan chains | 8, domain-pure | 342, 66, 1,006 x 2, 1,005 x 4, shift simulation pass | tests/scan_shift, scripts/check_floorplan.tcl |

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and the check of the generated bench cases,
then two jobs side by side: `signoff run signoff/palermo_peq.toml --only
lock,design,bench,coverage,mutants`, and the flow through detailed
placement with `signoff run --early` on the placed database and the
floorplan rule script (`scripts/check_floorplan.tcl`). The flow runs in a
make of its own beside the bench. `.ci/run` from a clean clone of `d75be40`
with an empty `HOME` passed here in 11 minutes (658 s), beside a power
estimate and a tree trial on the same machine.

`make signoff` rebuilds the design from the RTL to GDS, runs the ECO stage
(repair rounds on the routed database), the full sign-off, the equivalence
with release 1.1 (`make equiv`, below) and the project's own checks
(floorplan rules, utilization, hold-fixing area, typical hold, skew and
insertion, scan shift and four-state simulations). In run full-11 (release
1.0) at 8 threads the command took 200 minutes: the flow 101 (detailed
routing 64), the ECO stage 45, the sign-off command 26 and the own checks 28
(from file times).

`make equiv` proves a netlist of the new layout against release 1.1's
synthesized netlist register by register, with the sign-off command's
`equiv` and signoff/palermo_peq_equiv.toml. It builds that netlist first
with `make release RELEASE=1.1 RELEASE_TARGET=eco-synth` (about a minute),
and `EQUIV_ODB` names the database under test (by default the ECO stage's
final database). On release 1.1's own final database it passed in 28 s
(6 of 6 items).

`make power-estimate` simulates the workload on a database's netlist and
reports its power at the typical corner by kind, unit and tree level
(`POWER_ODB`, by default the variant's `4_cts.odb`, so a tree is judged
before routing). It takes about 35 minutes, most of it the simulation.

`make views` builds the hand-off views from the ECO database into
`build/views/` (GDS, LEF with the L footprint, timing models per mode and
corner, netlists, SPEF, stand-alone SDC) and checks them against each other
and the database, in about 5 minutes, and holds the LEF's pins to release
1.1's committed list (`scripts/views/release_1.1_pins.txt`, generated by
`scripts/views/lef_pins.py` from run views-5). doc/integration.rst describes
them.
`tests/faults/run.sh` plants a fault for each own check and fails unless
each check catches its fault (runs/own-faults.rst).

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
