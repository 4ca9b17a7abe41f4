# ------------------------------------------------------------------
# cwmb_mbist_power.toml  Power and IR drop of the cwmb block in MBIST
# ------------------------------------------------------------------

# Run with --only power,ir. The other checks belong to signoff/cwmb.toml.

include = "signoff/cwmb.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/cwmb.v"
def   = "build/flow/9_eco.def"
gds   = "build/flow/9_eco.gds"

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
# Power
# ------------------------------------------------------------------

[power]
workload = "test=mbist"
mode     = "mbist"

# Peak switching window while the MBIST controller runs March C- on all 14 SRAMs, found by
# tests/power/peak_window.py --plusargs "+test=mbist +period_ns=8.695" --busy u_test_ctrl.u_mbist.running_q
from_ns = 168200
to_ns   = 169200

# The north-edge taps of the placed design, as in signoff/cwmb.toml
sources.VDD = [["TopMetal2",  300.0, 1842.2], ["TopMetal2",  840.0, 1842.2], ["TopMetal2", 1380.0, 1842.2],
               ["TopMetal2", 1965.0, 1842.2], ["TopMetal2", 2505.0, 1842.2]]
sources.VSS = [["TopMetal2",  390.0, 1842.2], ["TopMetal2",  930.0, 1842.2], ["TopMetal2", 1470.0, 1842.2],
               ["TopMetal2", 2010.0, 1842.2], ["TopMetal2", 2550.0, 1842.2]]
