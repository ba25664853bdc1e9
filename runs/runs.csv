run,commit,stage reached,clk_core WNS ns,clk_core TNS ns,hold WNS ns,overflow,DRC count,area um2,record
lanes,4b1bb23,synthesis,,,,,,590600,runs/lanes.rst
place-1,4b1bb23 less two fixes,global placement (stopped by the supply check),,,,,,,runs/place-1.rst
place-2,4b1bb23 less one fix,global placement (stopped by the grid check),,,,,,,runs/place-1.rst
place-3,4b1bb23 less three fixes,detailed placement,-5.754,-2377.215,-0.266 (fast),,,756217,runs/place-3.rst
place-4,4b1bb23,detailed placement,-0.048,-0.362,-0.266 (fast),,,756217,runs/place-3.rst
full-1,3d50481,GDS and sign-off,-1.046 (sign-off slow),-11.02,-0.101 (slow),0,0,819713,runs/full-1.rst
full-2,ee18ea5,GDS ECO and sign-off,-0.881 (sign-off slow),-6.716,met,0,0,832254,runs/full-2.rst
full-3,76023ce,GDS ECO and sign-off,-0.028 (sign-off slow),-0.056,met,0,drc not finished,,runs/full-3.rst
clock-1,838a784 and the clock changes after it,clock tree (full-3 placement),,,,,,,runs/clock-1.rst
full-4,838a784,GDS ECO and sign-off (make signoff end to end),-0.229 (sign-off slow),-0.447,met,0,0,841096,runs/full-4.rst
full-5,14d3002,GDS ECO and sign-off (make signoff end to end),-0.105 (sign-off slow),-0.144,met,0,0,833626,runs/full-5.rst
full-5b,d02ab23 ECO on full-5's routed database,ECO stage (no sign-off),+0.136 (eco_check slow 1.11 RC),,,,,,runs/full-5b.rst
place-5,3cc0454,detailed placement,-0.058 (placed slow),-0.069,-0.258 (placed fast),,,,runs/place-5.rst
clock-2,3cc0454 and the tree changes after it,clock tree (place-5 placement),,,,,,,runs/clock-2.rst
full-6,a349cfd (ECO of 3fe6cf3),GDS ECO and sign-off (stopped in the ECO round; ECO and sign-off by hand),+0.109 (sign-off slow),0,0.091 (fast),0,0,831190,runs/full-6.rst
full-8,3fe6cf3,GDS ECO and sign-off (make signoff end to end; SIGNOFF PASS),+0.109 (sign-off slow),0,0.091 (fast),0,0,831189,runs/full-8.rst
full-9,eb0456b,GDS ECO and sign-off (make signoff end to end; SIGNOFF PASS),+0.150 (sign-off slow),0,0.068 (fast),0,0,833719,runs/full-9.rst
full-10,0794349,detailed routing (stopped by the end of a session; no result),,,,,,,runs/full-11.rst
full-11,e54edbb,GDS ECO and sign-off (make signoff end to end; SIGNOFF PASS; release 1.0),+0.150 (sign-off slow),0,0.068 (fast),0,0,833719,runs/full-11.rst
drc-extra-1,a9c587d,the kit's extra DRC rule groups on release 1.0's GDS (no marker; 10597 s),,,,,0,,runs/drc-extra.rst
eco-1,db14008 with uncommitted ECO scripts,ECO patch and first check round on full-11's database (stopped: setup and fanout misses),-1.770 (slow; ECO check at 1.15 x RC),,,,,,runs/eco-saturated.rst
eco-2,db14008 with uncommitted ECO scripts,ECO patch and first check round (stopped: released nets over fanout),,,,,,,runs/eco-saturated.rst
eco-3,c5c7662,ECO patch repair GDS and sign-off of palermo_peq_eco (SIGNOFF PASS; --release PASS; development build from full-11's database),+0.143 (sign-off slow),0,0.067 (fast),,0,837502,runs/eco-saturated.rst
drc-extra-2,a9c587d configuration on eco-3,the kit's extra DRC rule groups on eco-3's GDS (8 of 9 groups done without a marker; latch-up group stopped by the end of a session),,,,,,,runs/drc-extra.rst
drc-extra-3,a9c587d configuration on eco-3,the kit's extra DRC rule groups on eco-3's GDS (no marker; 10700 s),,,,,0,,runs/drc-extra.rst
full-12,cf62e27,make eco-signoff from a clean checkout (release 1.0 rebuilt with full-11's SHA-1; ECO database equal to eco-3's; SIGNOFF PASS of palermo_peq_eco; release 1.1),+0.143 (sign-off slow),0,0.067 (fast),0,0,837502,runs/eco-saturated.rst
eco-function-1,8a2a6e1,function checks of palermo_peq_eco (lock design bench gatesim coverage mutants) on eco-3's netlists with the two-refusal solver case (all passed; mutants 28/30 and 19/20),,,,,,,runs/eco-saturated.rst
views-5,cf62e27,make eco-views on full-12's build (both views checks PASS; LEF PINS PASS 100 pins),,,,,,,runs/views-check.rst
power-1.1,65e433f tools on full-12's eco_saturated database,power of release 1.1 with the workload's activity (53.853 mW against sign-off's 53.885),,,,,,,runs/power-1.1.rst
power-probe-1,65e433f tools on full-12's base 4_cts.odb,power of release 1.0 after the tree on placement parasitics (53.838 mW),,,,,,,runs/power-1.1.rst
duty-1.1,65e433f,enable duty of every register bank on the workload (bench passed),,,,,,,runs/power-1.1.rst
clock-3,ef3efe7 hooks on full-12's base 3_place.odb,tree step only (nine trials; tH taken: clock power 17.18 to 7.29 mW in the ranking estimate; clk_core 0.370 / 2.607 ns),,,,,,,runs/clock-3.rst
equiv-1,65e433f,make equiv on release 1.1's own final netlist (PASS 6 of 6),,,,,,,runs/gating.rst
gating-1,f980150,66 gates: synthesis and equiv against release 1.1 (PASS 6 of 6); bench coverage mutants pass; 50.52% at the floorplan,,,,,,,runs/gating.rst
gating-2,ef3efe7,16 gates: synthesis and equiv against release 1.1 (PASS 6 of 6); bench coverage mutants pass; 51.84% at the floorplan,,,,,,,runs/gating.rst
trial-1,f980150,tree step on gating-1's placement (clk_core skew 0.842 / insertion 3.327 ns at placement RC),,,,,,,runs/gating.rst
trial-8,ef3efe7,synthesis to the tree of gating-2 (clk_core 0.577 / 3.133 ns; scan_clk 0.759 / 3.176 ns at placement RC),,,,,,,runs/gating.rst
trial-18,d75be40,tree of gating-2 on trial-8's placement and make power-estimate (22.744 mW at the typical corner on placement parasitics; clk_core 0.577 / 3.133 ns),,,,,,,runs/gating.rst
ci-d75be40,d75be40,.ci/run from a clean clone with an empty HOME (passed in 658 s),,,,,,,README.md
trial-18-grt,d9292df,global route of trial-18 (no overflow; setup +0.163 ns against the 0.3 ns repair margin; 216 hold buffers),+0.163 (flow slow; margin 0.3),,0.150 (margin),0,,,runs/gating.rst
trial-27,db9ae3e,tree step on trial-8's placement with the gates fed from the trunk and padded (clk_core 0.651 / 2.756 ns; scan_clk 0.733 / 2.879 ns at placement RC),,,,,,,runs/gating.rst
trial-27-power,db9ae3e,make power-estimate on trial-27's 4_cts.odb (22.506 mW at the typical corner on placement parasitics),,,,,,,runs/gating.rst
epoch-probe-1,579216f solver RTL,epoch times at one lane from +test=short with scripts/probes/epoch_probe.sv bound into the bench (657 cycles for 20 words; 1201 for 37; 2048 for 64),,,,,,,runs/epoch-probe-1.rst
tests-before,579216f RTL with 7c8bbd0's bench and cases,the new cases on the RTL before the repairs (mom_waiting 1 error; mom_dropped 2; resync_cut 25),,,,,,,runs/repairs-1.2.rst
crossings-before,579216f,signoff --only crossings on full-13's 4_cts.odb (4 of 5; one unlisted crossing u_sample_fifo.read_binary[3]),,,,,,,runs/repairs-1.2.rst
full-13,579216f,flow to the final database; ECO stage stopped on constraints changed in the checkout; routed clk_core 0.730 / 2.722 ns (1.15 x RC),,,,,,,runs/full-13.rst
full-14,15febbe,floorplan (FLW-0998: 53.22% of the frozen L core),,,,,,,runs/full-13.rst
full-15,7c8bbd0,global route (stopped; 38 gates put the register tree 0.49 ns later),,,,,,,runs/full-13.rst
crossings-after,d139c37,signoff --only crossings on full-16's 4_cts.odb (5 of 5),,,,,,,runs/repairs-1.2.rst
bench-1.2,d139c37,lock design bench coverage mutants (18 of 18; 100% / 99.39%; 28 of 30 and 18 of 20),,,,,,,runs/repairs-1.2.rst
full-16,d139c37,make signoff (SIGNOFF FAIL: clocks slew 280 ps and the stale pending row; own clock report skew 0.709 ns; power 23.231 mW),+0.196,,+0.063,0,0,830406,runs/full-13.rst
tree-1,5b58269 hooks on full-16's placement,tree trials t0 to t16 (clk_core 0.716 / 2.778 to 0.342 / 2.437 ns at placement RC),,,,,,,runs/tree-1.rst
full-17,5b58269 then 2ac65f3,make signoff from the tree step on full-16's placement (SIGNOFF PASS 28; own scan_clk skew 0.759 ns in shift),+0.152,,+0.065,0,0,829903,runs/full-17.rst
full-18,27fb06f,ECO stage with the scan delay; sign-off and own checks on full-17's routed database (SIGNOFF PASS 28; every own check passes; power 23.258 mW),+0.152,,+0.065,0,0,829905,runs/full-17.rst
views-6,27fb06f,make views on full-18's database (views check PASS; LEF PINS PASS 100 pins equal to release 1.1's),,,,,,,runs/full-17.rst
faults-1.2,27fb06f checks on full-18,tests/faults/run.sh twice (nine of ten faults caught; ram_clock plant stops the clock report with an error; FAULTS FAIL),,,,,,,runs/own-faults.rst
ci-7f86ec1,7f86ec1,.ci/run from a clean clone with an empty HOME (passed in 399 s; lock N/A outside the project folder),,,,,,,README.md
tests-29-before,134c56e RTL with f7a417b's cases,Verilator bench at LANES 1 (mom_info_queued mom_second_reset mom_header_taken each fail),,,,,,,runs/repairs-1.3.rst
tests-29-after,f7a417b,Verilator bench at LANES 1 2 3 (the three new cases pass),,,,,,,runs/repairs-1.3.rst
tests-29-isolate,f7a417b with one repair taken out,Verilator bench at LANES 1 (each case fails only without its own repair),,,,,,,runs/repairs-1.3.rst
regression-29,f7a417b,every design.json bench run at LANES 1 (pass) and tb/run_lanes.sh (LANES 2 pass; LANES 3 mom_full fails as on 134c56e),,,,,,,runs/repairs-1.3.rst
bench-29,f7a417b,signoff run --only lock design bench coverage mutants (5 passed; bench 18 of 18; mutants 28 of 30 and 18 of 20),,,,,,,runs/repairs-1.3.rst
full-19,f7a417b,make signoff from a clean clone (SIGNOFF PASS 29; hold-area typical-hold clock-report stop on a tree buffer without loads),+0.078,,+0.093,0,0,830716,runs/full-19.rst
eco-19b,5c2d3fd ECO stage on full-19's routed database,ECO stage and three own timing checks (one tree buffer removed; all pass),,,,,,,runs/full-19.rst
full-20,5c2d3fd,make signoff from a clean clone with an empty build folder (SIGNOFF PASS 29 with the lock compared; every own check passes; power 23.238 mW),+0.078,,+0.093,0,0,830692,runs/full-19.rst
views-7,5c2d3fd,make views on full-20's database (views check PASS; LEF PINS PASS 100 pins equal to release 1.1's),,,,,,,runs/full-19.rst
faults-1.3,5c2d3fd checks with the plants written again,tests/faults/run.sh on full-20's databases (nine of ten faults caught; ram_clock plant stops the clock report with an error; FAULTS FAIL),,,,,,,runs/own-faults.rst
ci-f21706c,f21706c,.ci/run from a clean clone with an empty HOME (passed in 411 s; lock N/A outside the project folder),,,,,,,README.md
release-13,f21706c on full-20's database,signoff run --release in the project folder (SIGNOFF PASS 30),,,,,,,runs/full-19.rst
