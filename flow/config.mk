# ===========================================================================
# config.mk   Make-level settings of the lahr_rad flow
# ===========================================================================

export DESIGN_NAME  := lahr_rad
export PLATFORM     := ihp-sg13g2
export SRAM_MACROS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The layout steps run one at a time on eight threads, which repeat exactly
# at that count. NUM_CORES in the environment sets another count for trial
# runs beside others; the recorded runs use eight. Each stage stops at this
# limit.
STAGE_TIME ?= 3h

# Empty keeps the RTL's default lane count.
LANES ?=
