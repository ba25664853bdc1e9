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

![Routed layout of release 1.3](runs/routed_layout_1.3.png)

The routed block of release 1.3 (run full-20's database): the four line
RAMs in two facing rows along the bottom with their channel between them,
the burst and tap RAMs on the top edge, the logic in the upper arm and the
column under the notch, and the notch at the upper right kept free for the
DDC. Release 1.2's picture is runs/routed_layout_1.2.png and release 1.0's
runs/routed_layout.png.

Status
------

| release | commit | signed off by | what changed |
|---|---|---|---|
| 1.0 | `e54edbb` | run full-11: `make signoff` from a clean checkout, SIGNOFF PASS (29 passed), `--release` PASS, views-3 checked | first release |
| 1.1 | `cf62e27` | run full-12: `make eco-signoff` from a clean checkout, SIGNOFF PASS of `signoff/palermo_peq_eco.toml` (30 passed, `frozen` included), `--release` PASS (31 passed), views-5 checked; extra DRC groups without a marker (drc-extra-3) | the read-only register `SATURATED` (0x0F), as an ECO on release 1.0's routed database |
| 1.2 | `27fb06f` | run full-18: `make signoff`, SIGNOFF PASS (28 passed) and every own check passed; `signoff run --release` SIGNOFF PASS (30 passed); views-6 checked, LEF pins equal release 1.1's | power recovery (23 clock gates, a tree of smaller cells, spare cells) and three repairs: the events of headers that `rst_mom_n` clears, resynchronization inside a cut burst, FIFO writes split by a reset assertion |
| 1.3 | `5c2d3fd` | run full-20: `make signoff` from a clean checkout with an empty build folder, SIGNOFF PASS (29 passed) and every own check passed; `signoff run --release` SIGNOFF PASS (30 passed, release-13); views-7 checked, LEF pins equal release 1.1's | three repairs of the dropped counts that the gate FIFO's read-back hands on after a `clk_mom` reset, in a new layout; the ECO stage removes tree buffers that drive nothing |

Release 1.0 is signed off at `e54edbb`, release 1.1 at `cf62e27`,
release 1.2 at `27fb06f` and release 1.3 at `5c2d3fd`. The repository
carries no tag. Later commits change documents, records, the model's unit
tests, the own checks' fault plants and the release list only.

Release 1.3 is a new layout of release 1.2's RTL with three repairs in
`peq_output_formatter` (`f7a417b`), with release 1.2's floorplan, outline
and pins and its flow with one more ECO step. After a `clk_mom` reset the
next info word now counts exactly the pulses dropped since the last
header that was taken: an info word that
waited in the output queue behind its written header now passes its count
on (case mom_info_queued), the shadow of the port's word ends with the
read-back, so a second reset no longer reads a stale word (case
mom_second_reset), and an info word whose header was taken passes nothing
on (case mom_header_taken). Each case fails on release 1.2's RTL and passes
now at one, two and three lanes (runs/repairs-1.3.rst). The ECO stage also
removes tree buffers that drive nothing (`5c2d3fd`): run full-19, the same
flow at `f7a417b`, left one, whose net had no parasitics, so three own
checks stopped (runs/full-19.rst).

Run full-20 is one `make signoff` of `5c2d3fd` from a clean clone beside
the project's folder, at 8 threads with an empty build folder, and the lock
was compared there. It took 82 minutes.

Release 1.2 is a new layout of release 1.1's function, pins and outline,
with two kinds of change:

- power recovery: 23 clock gates in place of release 1.1's four, a tree of
  sg13g2_buf_4 leaves and sg13g2_buf_8 levels with a buffered trunk, and
  399 spare cells. Sign-off power at the workload is 23.258 mW against the
  goal of at most 40.0 mW (release 1.1: 53.9 mW, run full-12)
- three repairs of release 1.1's RTL, each with a bench case that fails on
  the RTL before it (runs/repairs-1.2.rst): a `clk_mom` reset that clears
  waiting output now hands the cleared headers' events and dropped counts
  to the next header with `OUTPUT_LOST` (cases mom_waiting, mom_dropped,
  mom_full); a configuration or reserved word no longer ends
  resynchronization inside a cut burst (case resync_cut); and a FIFO's
  pointer step and word write now follow one flop, so that a reset
  asserted near a write cannot split them (shown by structure and the
  crossings listing, since no simulation can split a sampled signal)

Release 1.2 changes the gate stream's flags after a `clk_mom` reset and
the framing after a loss inside a burst, as the interface note now states,
and adds four `clk_smp` cycles of latency in the sample FIFO and four
`clk_core` cycles in the gate FIFO. The equivalence of the gated RTL with
release 1.1 (`make equiv`, runs/gating.rst) held before the repairs; it
runs at `579216f` and no longer applies, so 1.2's final netlist is compared
with its own RTL by the sign-off command's `equiv` and `rtl` checks.

Run full-18 is the ECO stage, the sign-off and the own checks of `make
signoff` at `27fb06f` on the routed database of run full-17. Full-17 ran
`make signoff` from the tree step on full-16's placement at `5b58269`
(moved to `2ac65f3`, which removed the pending row and changed documents,
before its sign-off), with the same RTL and the same flow up to routing. So release 1.2 was not built
in one run from an empty folder; `make release RELEASE=1.2` does that
(about two hours at 8 threads, not run). Runs full-13 to full-18 are in
runs/full-13.rst and runs/full-17.rst.

The figures below are release 1.3's unless they name another run.

Each release is rebuilt from its own commit by

    make release RELEASE=1.0     # make signoff of e54edbb
    make release RELEASE=1.1     # make eco-signoff of cf62e27
    make release RELEASE=1.2     # make signoff of 27fb06f
    make release RELEASE=1.3     # make signoff of 5c2d3fd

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

Closed, for release 1.3 (run full-20) unless another run is named:

- `make signoff` of run full-20: `SIGNOFF PASS palermo_peq: 29 passed; not
  applicable: frozen, rebuilt, levels, faults, record`, with the lock
  compared (59 locked files unchanged), and every own check passed;
  `signoff run signoff/palermo_peq.toml --release` in the project's folder
  on full-20's database: `SIGNOFF PASS palermo_peq: 30 passed; not
  applicable: frozen, rebuilt, levels, faults` (run release-13)
- setup, hold, recovery and removal in both modes at every corner: worst
  setup +0.078 ns (slow, func), worst hold +0.093 ns (fast, func)
- skew and insertion per clock with shift and the RAM clock pins included,
  slow corner: `clk_core` 0.467 / 2.395 ns, `scan_clk` 0.484 / 2.435 ns,
  `clk_smp` 0.249 / 1.130 ns, `clk_mom` 0.069 / 0.847 ns
  (scripts/clock_report.tcl)
- clock-pin slew (98.9 ps at typical), fanout, capacitance, port buffers,
  IR drop (0.039%)
- power at the sign-off workload 23.238 mW against 40.0 mW (clock tree 7.0,
  flops 11.1, logic 4.5, RAMs 0.7; release 1.1: 53.9 mW)
- hold-fixing cells 3.62% of standard-cell area, typical-corner hold
  0.161 / 0.196 ns (func / shift)
- DRC (the kit's main rules) and LVS clean, routing and antennas clean
- throughput at the rated PRT: `bench_pulse_cycles` 58,404 against 60,000
- die area 3,293,775 um² against 3,300,000 (release 1.1's outline and
  pins), starting utilization 52.41%
- bench 18 of 18, coverage 100% of lines and 99.40% of branches, mutants
  28 of 30 and 18 of 20, gate-level runs, `equiv`, `rtl`, crossings
- scan shift and four-state simulations, floorplan rules, 399 spare cells
- the three dropped-count repairs, each with a bench case that fails on
  release 1.2's RTL (runs/repairs-1.3.rst)
- hand-off views built by `make views` and checked, LEF pins equal to
  release 1.1's (run views-7)
- releases 1.0 (`e54edbb`, run full-11) and 1.1 (`cf62e27`, run full-12),
  with the kit's extra DRC rule groups on both GDS without a marker (runs
  drc-extra-1 and drc-extra-3), and 1.2 (`27fb06f`, run full-18)

Open:

- the kit's extra DRC rule groups were not run on the GDS of release 1.2
  or 1.3 (they took about three hours on releases 1.0 and 1.1)
- release 1.2 was signed off on full-17's routed database with full-18's
  ECO stage, not in one `make signoff` from an empty folder (`make release
  RELEASE=1.2` does that, not run). Release 1.3 was built in one run
- CI's clean-clone run covers only the flow through placement
- `tests/faults/run.sh` on full-20's database (run faults-1.3): nine of
  ten planted faults are caught, four of them after their plants were
  written again for the new database. The RAM clock plant, a new delay
  cell without parasitics, stops the clock report with an error rather
  than a fail verdict, so the run ends with FAULTS FAIL
  (runs/own-faults.rst)
- the tree step's regrouping can leave a buffer without loads above the
  buffers that it empties. The ECO stage removes such buffers, so the
  database before the ECO stage still holds them (one in full-20)
- margins: setup +0.078 ns at slow, fast hold +0.093 ns, `scan_clk` skew
  0.484 ns against 0.6
- surviving mutants in the draw of the final RTL: 16 (the `clk_smp` mux's
  scan clock input stuck at 1, which no functional run reaches), 17
  (`u_tap_ram.enable_q` never reset), 97 (the staged target's load
  condition stuck at 1, argued hidden because the burst RAM's read data
  holds the target word until the next read, not proved) and 108
  (`u_line_buffer.ram0_enable` stuck at 1). A review draw with `--seed 7`
  on release 1.1 caught 24 of 30 and 14 of 20, below the 85% bar, and its
  survivors are argued from the RTL, not proved (doc/plan.rst)
- at three lanes the lane regression fails case mom_full, on release 1.2's
  RTL as well, likely because its timing estimate takes every solve as a
  64-word one, which at that lane count does not hold for its 8-word burst
  (not traced in a waveform; listed miss, runs/repairs-1.3.rst)
- no case reaches a shadow word that is an info word, a stale shadow at a
  header's position (before the repair), or a restored dropped count that
  saturates at 255 (the one uncovered branch in the formatter's counts)
- the `rtl` check proves all but one compare point of each release's
  netlist; `u_scheduler.record_pulse[0][0]` rests on 20,000 random cycles
- a functional clock that stops during its FIFO's reset exchange leaves the
  far side discarding until it runs again, so output is lost. The
  interface and the integration notes state the limit, and no bench run
  tests it
- the fast timing models rest on the kit's -55 C RAM views and are
  estimates

RTL freeze
----------

The RTL is frozen at commit `3d50481`. Later RTL changes need a reason from
a report, a review or a failing test. These have been made since:

| commit | change | reason |
|---|---|---|
| `0629fb7` | one-hot copy of the solver's slot count for the operand select | full-2 setup, -0.881 ns from `slot_group` to `mac_operand_a` |
| `4009a38` | one-hot copy of `pipe_group[2]` for the solver's tap fetch | full-3 setup, -0.028 ns from `pipe_group` to `weight_current` |
| `f89e0b7` | one-hot copy of `word_count` for the solver's tap word select | full-4 and full-5 setup, -0.105 ns from `word_count` to `seed_held` |
| `65e433f` | release 1.1's ECO patches (`SATURATED`) applied to the tree | release 1.2 is a new layout of 1.1's function |
| `ef3efe7` | 16 clock gates shared by each unit's rarely loaded banks | release 1.2's power goal of 40 mW (runs/power-1.1.rst, runs/gating.rst) |
| `15febbe` | gate FIFO read-back, decoder resynchronization rule, FIFO write commit | three defects with failing bench cases (runs/repairs-1.2.rst) |
| `7c8bbd0`, `d139c37` | read-back in place of the header ledger, a clock gate for each sample FIFO word | full-14 at 53.22% of the frozen L core (FLW-0998), full-15's tree |
| `f7a417b` | the read-back counts an info word only behind a header read back with it, a header read back last adds the kept count, the shadow ends with the read-back | three wrong dropped counts after a `clk_mom` reset, with failing bench cases (runs/repairs-1.3.rst) |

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
PRT the latency is 58,404 cycles against 60,000 (sign-off bench of run
full-20). Two and three lanes are rated for 2.5 kHz. At a 400 us PRT the
lane regression (`tb/run_lanes.sh`, run regression-29 on the RTL of
`f7a417b`) gives 41,785 and 37,689 cycles against 48,000. The same
regression fails case mom_full at three lanes, as listed under Open. The
one-lane run at 400 us is kept as an overload run, in which one pulse in
eight is dropped and flagged.

Targets and results
-------------------

Figures are from run full-20 (release 1.3, `5c2d3fd`). Sign-off figures
come from the `signoff` command, own figures from the scripts named, which
read the ECO database with SPEF at 1.11 (slow), 1.0 (typical) and 0.89
(fast) times nominal RC.

| target | limit | measured | source |
|---|---|---|---|
| clk_core period | 8.333 ns | 8.333 ns | constraints |
| setup, slow corner, func | >= 0 | +0.078 ns | sign-off slack |
| recovery, removal | >= 0 | met | sign-off slack (36 of 36 items) |
| hold, slow, typical, fast, both modes | >= 0 | met, worst +0.093 ns (fast, func) | sign-off slack |
| typical-corner hold | >= 0 | 0.161 ns func, 0.196 ns shift | scripts/typical_hold.tcl |
| setup uncertainty, hold uncertainty | 3% of period, 50 ps | as constrained | sign-off sdc (pass) |
| skew per clock, shift and RAM pins included | < 0.6 ns | 0.467 ns clk_core, 0.484 ns scan_clk (slow); 0.305 / 0.305 (typical); 0.199 / 0.199 (fast) | scripts/clock_report.tcl |
| insertion per clock | < 2.7 ns | 2.395 ns clk_core, 2.435 ns scan_clk (slow) | scripts/clock_report.tcl |
| clock-pin slew | <= 150 ps | 98.9 ps | sign-off clocks |
| hold-fixing cells, all corners and modes | < 10% of cell area | 3.62% (1,828 cells, 29,851 um²) | scripts/hold_area.tcl |
| starting utilization | 52% | 52.41% of the L core | scripts/utilization.tcl, scripts/check_floorplan.tcl |
| die area | <= 3,300,000 um² | 3,293,775 um² | sign-off goals |
| static IR drop per rail | < 3% | 0.039% | sign-off ir |
| cells after synthesis | about 31,000 (ceiling 62,000) | 47,046 at LANES = 1 | sign-off size |
| bench_pulse_cycles | <= 60,000 | 58,404 (one lane, 500 us PRT) | sign-off bench, goals |
| coverage, lines and branches | >= 90% | 100%, 99.40% | sign-off coverage |
| mutants | 85%, 70% | 28 of 30, 18 of 20 | sign-off mutants |
| DRC, LVS | clean | clean (DRC: the kit's main rules) | sign-off drc, lvs |
| routing and antennas | clean | clean | sign-off routing, antenna |
| power at the sign-off workload | <= 40.0 mW | 23.238 mW (release 1.1: 53.9 mW, full-12) | sign-off power, goals |
| scan chains | 8, domain-pure | 390, 71, 1,025 x 4, 1,024 x 2, shift simulation pass | tests/scan_shift, scripts/check_floorplan.tcl |

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and the check of the generated bench cases,
then two jobs side by side: `signoff run signoff/palermo_peq.toml --only
lock,design,bench,coverage,mutants`, and the flow through detailed
placement with `signoff run --early` on the placed database and the
floorplan rule script (`scripts/check_floorplan.tcl`). The flow runs in a
make of its own beside the bench. `.ci/run` from a clean clone of `f21706c`
with an empty `HOME` passed here in 6 minutes 51 seconds (run ci-f21706c;
the clone lay outside the project's folder, so its lock check read N/A).

`make signoff` rebuilds the design from the RTL to GDS, runs the ECO stage
(repair rounds and the scan delay on the routed database), the full
sign-off and the project's own checks (floorplan rules, utilization,
hold-fixing area, typical hold, skew and insertion, scan shift and
four-state simulations). In run full-20 (release 1.3) at 8 threads it
took 82 minutes: the flow 34 to the final database, the ECO stage 22, the
sign-off command 14 and the own checks 11 (from file times).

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
