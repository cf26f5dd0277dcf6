# ---------------------------------------------------------------------------
# lahr_rad.toml   Sign-off configuration of the Lahr-RAD block
# ---------------------------------------------------------------------------

include = "signoff/lahr_rad.limits.toml"
design  = "design.json"

related_clocks = [["clk_core", "clk_reg"]]

# A flat block near 105,000 cells with 20 SRAMs takes longer than the
# default tool time-outs.
patience = 2

[files]
synth = "build/lahr_rad/synth/lahr_rad.v"
def   = "build/lahr_rad/final/lahr_rad.def"
gds   = "build/lahr_rad/final/lahr_rad.gds"

# The kit's Liberty, since the platform's copy of the 512x64 states its output
# load limit in the wrong unit (6.4e-14 pF for 0.064 pF).
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lahr_rad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lahr_rad_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan and resets
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are replaced by their scan twins after the floorplan and stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset port enters its own domain through a two-stage synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronisers while the test controller holds both resets inactive and shifts"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Each rail is fed at its three north and two south TopMetal1 pins, at the
# pin centres that the floorplan places.
[power]
mode        = "func"
sources.VDD = [["TopMetal1", 439.08, 3377.10], ["TopMetal1", 1319.08, 3377.10], ["TopMetal1", 2159.08, 3377.10],
               ["TopMetal1", 639.08, 6.00], ["TopMetal1", 1519.08, 6.00]]
sources.VSS = [["TopMetal1", 459.08, 3377.10], ["TopMetal1", 1299.08, 3377.10], ["TopMetal1", 2179.08, 3377.10],
               ["TopMetal1", 659.08, 6.00], ["TopMetal1", 1499.08, 6.00]]

[decks]
extra_rules = false
