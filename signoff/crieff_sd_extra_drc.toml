include = "signoff/crieff_sd.limits.toml"
design = "design.json"
# The extra rules' deck runs on one core and had not ended on the release layouts after 180
# minutes, the time-out at the patience of 3 that the command took; 8 allows 480 minutes. With
# it, the deck took 222 (revision B) and 236 minutes (revision A) on the release layouts.
patience = 8

[files]
synth = "build/crieff_sd/synth/crieff_sd.v"
def = "build/crieff_sd/final.def"
gds = "build/crieff_sd/final.gds"

# KIT SRAMS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# DECKS
# The kit's extra DRC rules as well as the main ones, for a drc run of their own on the final
# layout, which the whole run leaves out at this size.
[decks]
extra_rules = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
