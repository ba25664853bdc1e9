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

![Placed layout](runs/placed_layout.png)

The picture is the placed database of run place-4 (the line RAMs in two
facing rows along the bottom, the burst and tap RAMs on the top edge, the
notch at the upper right).

Status
------

STATUS_PLACEHOLDER

Targets and results
-------------------

TABLE_PLACEHOLDER

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and the check of the generated bench cases,
then `signoff run signoff/palermo_peq.toml --only lock,design,bench,coverage,mutants`,
then the flow through global placement with `signoff run --early` on the
placed database and the floorplan rule script (`scripts/check_floorplan.tcl`).

`make signoff` rebuilds the design from the RTL to GDS and runs the full
sign-off and the project's own checks. It takes hours.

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
