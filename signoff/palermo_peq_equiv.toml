include = "signoff/palermo_peq.limits.toml"
name = "palermo_peq_equiv"
design = "design.json"

# RELEASE 1.1 AGAINST THE NEW LAYOUT
# Run with --only equiv (make equiv). The synthesized netlist of release 1.1,
# which make release RELEASE=1.1 RELEASE_TARGET=eco-synth builds, stands as
# files.synth, and the database under test gives the other netlist, so that
# every register of the new layout is proved to load what it loaded in 1.1.
# The clock gates that 1.2 adds are proved as the enables that they replace.
[vars]
synth = "build/release_1.1/tree/build/flow/results/ihp-sg13g2/palermo_peq/eco_saturated/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/palermo_peq/eco/6_final.odb"

[files]
synth = "$synth"
odb = "$odb"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched after global placement; scan_out is tied low in the RTL"
