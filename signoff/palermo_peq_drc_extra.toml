include = "signoff/palermo_peq.limits.toml"
name = "palermo_peq_drc_extra"
design = "design.json"

# The kit's extra DRC rule groups, run on their own with --only drc, because
# a release of over 10,000 cells leaves them out and one group ran past 2.5
# hours in run full-3. The variant names the flow variant that holds the
# database.
patience = 8

[vars]
variant = "eco"

[files]
odb = "build/flow/results/ihp-sg13g2/palermo_peq/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/palermo_peq/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
