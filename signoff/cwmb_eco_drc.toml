# ------------------------------------------------------------------
# cwmb_eco_drc.toml  Full DRC of release 1.2, density included
# ------------------------------------------------------------------

# Run with --only drc. The other checks belong to signoff/cwmb_eco.toml.

include = "signoff/cwmb.limits.toml"
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/cwmb.v"
def   = "build/eco/flow/7_finish.def"
gds   = "build/eco/flow/7_finish.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's main and extra rules, and its density rules on the filled GDS
[decks]
extra_rules = true
density     = true
