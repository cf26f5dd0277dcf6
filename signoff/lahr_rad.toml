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
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "lahr_regen_path"
text   = ["pulse_tap"]
reason = "the regenerator calls pulse_tap only in the localparam tap tables, so it is evaluated at elaboration and never in simulation"

[[coverage.exclude]]
module = "lahr_estimator_filter"
text   = ["7'd35 :", "7'd36 :", "7'd37 :", "7'd38 :", "7'd39 :", "7'd40 :", "7'd41 :", "7'd42 :", "7'd43 :", "7'd44 :", "7'd45 :", "7'd46 :", "7'd47 :", "7'd48 :", "7'd49 :", "7'd50 :", "7'd51 :", "7'd52 :", "7'd53 :", "7'd54 :", "7'd55 :", "7'd56 :", "7'd57 :", "7'd58 :", "7'd59 :", "7'd60 :", "7'd61 :", "7'd62 :", "7'd63 :", "7'd64 :",
          "default: pulse_tap"]
reason = "the decision filter spans two symbols each side with fine timing -2 to 2, so its table index is at most 4 x 8 + 2 = 34"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable field lies in byte 0 of its register, so the upper write lanes are ignored"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Each rail is fed over its five TopMetal1 pins, three on the north edge and
# two on the south.
[power]
mode = "func"

# The kit's extra DRC rules run within the whole run. Their drc check takes
# nearly three hours, and the whole run on six cores peaked at 45.0 GB of
# the machine's 48 (run AJ).
[decks]
extra_rules = true
