# ===========================================================================
# settings.tcl   Layout settings of lahr_rad, by flow stage
# ===========================================================================

set DESIGN_NAME     lahr_rad
set PLATFORM_DIR    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set PDK_LIBS        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set BUILD_DIR       [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lahr_rad"}]
set NUM_CORES       [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The platform's views come first, the kit's where the platform has none.
# Sign-off reads the same files. The SRAMs' Liberty comes from the kit: the
# platform's copy of the 512x64 states its output load limit in the wrong
# unit (6.4e-14 pF for 0.064 pF).
proc platform_or_kit {platform_file kit_file} {
    return [expr {[file exists $platform_file] ? $platform_file : $kit_file}]
}

set TECH_LEF        $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF          $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set SRAM_MACROS     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set ADDITIONAL_LEFS [lmap macro $SRAM_MACROS {
    platform_or_kit $PLATFORM_DIR/lef/$macro.lef $PDK_LIBS/sg13g2_sram/lef/$macro.lef
}]
set SLOW_LIB_FILES  [list $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         {*}[lmap macro $SRAM_MACROS { string cat $PDK_LIBS/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }]]
set FAST_LIB_FILES  [list $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         {*}[lmap macro $SRAM_MACROS { string cat $PDK_LIBS/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib }]]
set RCX_RULES       $PLATFORM_DIR/IHP_rcx_patterns.rules

# Resistance of one cut in ohms, as the technology LEF and sign-off's
# extraction give it. The platform's wire values set 2 ohm on every via,
# which left the routed nets of run AI with a quarter of sign-off's
# resistance.
set VIA_RESISTANCE  {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Sign-off times each corner on the nominal extraction with its capacitance
# scaled: maximum RC at slow, minimum RC at fast. Resistance is not scaled.
set RC_CORNER_SCALE {slow 1.12 typical 1.0 fast 0.88}

set DONT_USE_CELLS  {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd1_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1
                     sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
set TIEHI_CELL      {sg13g2_tiehi L_HI}
set TIELO_CELL      {sg13g2_tielo L_LO}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline follows the area of the final standard cells (decap, spares,
# clock and repair buffers in, filler and gap decap out) at a utilization of
# the free core, the core less the SRAMs and the keep-out, and the core is
# 1.3 times as tall as wide. Where the rows of stream buffers would not fit
# that width, the core widens and the aspect moves toward square. The final
# cells came to 3.066 mm2 at 52% (run AI) and 3.187 mm2 at 62% (run G1), so
# the outline is sized for 3.13 mm2 at 62%.
set CELL_AREA       3130000.0
set TARGET_UTILIZATION 0.62
set CORE_ASPECT     1.3
set SRAM_AREA       2599592.4
set PLACE_SITE      CoreSite
set SITE_WIDTH      0.48
set ROW_HEIGHT      3.78
set CORE_MARGIN_X   10.08
set CORE_MARGIN_Y   11.34
set KEEPOUT_SIZE    300.0
set KEEPOUT_CORE_AREA [expr {($KEEPOUT_SIZE - $CORE_MARGIN_X) * ($KEEPOUT_SIZE - $CORE_MARGIN_Y)}]
set CORE_AREA       [expr {$CELL_AREA / $TARGET_UTILIZATION + $SRAM_AREA + $KEEPOUT_CORE_AREA}]

# Stream buffer rows, west to east. A net between a channel and the band can
# also cross an SRAM on Metal5 and turn into the gap behind it; at 10 um these
# gaps were too narrow (run W: five of its twelve overflow tracks lay where
# they meet the band). Carrier 7's raised channel opens north, away from the
# band logic beside carrier 6, so most of its routes take the gap between
# carriers 6 and 7, which is widened by moving carrier 6 west into the empty
# gap between carriers 5 and 6.
set STREAM_WIDTH    191.34
set CHANNEL_WIDTH   140.0
set PAIR_GAP        20.0
set CARRIER_7_GAP   60.0
set CORRIDOR_WIDTH  140.0
set FIFO_CHANNEL_WIDTH 100.0
set MACRO_HALO      10.0
set MOUTH_DEPTH     80.0
set CHANNEL_MOUTH_DEPTH 120.0
set ROW_WIDTH       [expr {4 * (2 * $STREAM_WIDTH + $CHANNEL_WIDTH) + 2 * $PAIR_GAP + $CORRIDOR_WIDTH}]

set CORE_WIDTH      [expr {max(sqrt($CORE_AREA / $CORE_ASPECT), $ROW_WIDTH + 2 * $MACRO_HALO)}]
set CORE_WIDTH      [format %.2f [expr {ceil($CORE_WIDTH / $SITE_WIDTH - 1e-6) * $SITE_WIDTH}]]
set CORE_HEIGHT     [format %.2f [expr {ceil($CORE_AREA / $CORE_WIDTH / $ROW_HEIGHT - 1e-6) * $ROW_HEIGHT}]]
set DIE_WIDTH       [format %.2f [expr {$CORE_WIDTH + 2 * $CORE_MARGIN_X}]]
set DIE_HEIGHT      [format %.2f [expr {$CORE_HEIGHT + 2 * $CORE_MARGIN_Y}]]

# Process monitor corner, measured from the die's south-east corner
set KEEPOUT_BOX     [list [expr {$DIE_WIDTH - $KEEPOUT_SIZE}] 0.0 $DIE_WIDTH $KEEPOUT_SIZE]
set KEEPOUT_LAYERS  {Metal1 Metal2 Metal3 Metal4 Metal5}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set IO_PLACER_H     Metal3
set IO_PLACER_V     Metal2
set SCAN_CHAINS     16
set SCAN_REG_CHAIN  7
set SCAN_EN_FANOUT  16

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set PDN_RAIL_WIDTH  0.44
set PDN_STACK_WIDTH 2.2
set PDN_TM1_WIDTH   12.0
set PDN_TM1_PITCH   40.0
set PDN_TM1_OFFSET  9.0
set PDN_M5_WIDTH    2.4
set PDN_M5_SPACING  0.3
set PDN_M5_ROW_PERIOD 6
set PDN_M5_MACRO_SKIP 3
set PDN_PIN_LENGTH  12.0
set PDN_PIN_WIDTH   30.0
set PDN_BAR_WIDTH   30.0
set PDN_BAR_GAP     10.0
set PDN_JUMPER_OVERLAP 10.0
set PDN_NORTH_PINS  {VDD {0.083 0.417 0.750} VSS {0.250 0.583 0.917}}
set PDN_SOUTH_PINS  {VDD {0.375 0.875} VSS {0.125 0.625}}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set PLACE_DENSITY       0.66
# Global placement ends at this share of cell area over its bins. At the
# default of 0.1, the cells left on SRAM edges and in the gaps between
# pairs took 1,994 moves of over 10 um and 151 of over 100 um in
# legalisation (run D1, run AE's flow at four threads), and split a port's
# logic between two channels. With the repair at placement, 0.05 closed
# global routing with no overflow and +0.430 ns (run Q2), and 0.1 with
# -0.171 ns (run Q3).
set PLACE_OVERFLOW      0.05
set MAX_REGION_DENSITY  0.70
# A cluster of 12 cells and their ties every 185 um gives about 1.5% of
# the instances at 62%, where 205 um gave 1.22% (run G1).
set SPARE_CELLS         {sg13g2_sdfrbpq_1 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_2
                         sg13g2_inv_2 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_and2_1}
set SPARE_PITCH         185.0
set SPARE_TIE_FANOUT    8
set TIE_SPAN            30.0
set DECAP_CELL          sg13g2_decap_8
set DECAP_SQUARE        100.0
set DECAP_SHARE         0.04
set SCAN_FLOP_MASTERS   {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too. Within 60 um a leaf
# gathered 3.9 registers on average (run AB: 6,736 leaves, 8,754 buffers,
# all of at least buf_4); within 100 um, and with buf_2 for the lightest
# nets, run I1 has 4,740 leaves and 6,543 buffers.
set CTS_BUF_LIST        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_CLUSTER_SIZE    8
set CTS_CLUSTER_DIAMETER 100
set CTS_MAX_SKEW        0.15
set CTS_BALANCE_BUFFER  sg13g2_buf_4
set CTS_BALANCE_TOLERANCE 0.05
set CTS_BALANCE_LIMIT   40
set HOLD_SLACK_MARGIN   0.1
# Sign-off read the worst paths 0.2 to 0.3 ns worse than the flow's own
# extraction before repair ran on extracted wires (runs E and K). Since then
# it reads 0.03 to 0.05 ns worse (run AB: +0.304 ns at global routing,
# +0.288 ns routed, +0.260 ns at sign-off). Run AI read 0.142 ns worse at
# sign-off than routed, from the maximum RC that the ECO stage now applies.
set SETUP_SLACK_MARGIN  0.15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set MIN_ROUTING_LAYER   Metal2
set MAX_ROUTING_LAYER   Metal5
set ROUTING_LAYER_ADJUSTMENTS {Metal2 0.2 Metal3 0.15 Metal4 0.1 Metal5 0.1}
set DECAP_FILL_CELLS    {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set FILL_CELLS          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
