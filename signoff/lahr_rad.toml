# ---------------------------------------------------------------------------
# lahr_rad.toml   Sign-off configuration of the Lahr-RAD block
# ---------------------------------------------------------------------------

include = "signoff/lahr_rad.limits.toml"
design  = "design.json"

related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/lahr_rad/synth/lahr_rad.v"
def   = "build/lahr_rad/final/lahr_rad.def"
gds   = "build/lahr_rad/final/lahr_rad.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/lahr_rad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lahr_rad_shift.sdc"]
