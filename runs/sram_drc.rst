.. ==========================================================================
.. sram_drc.rst   The kit's DRC deck on the SRAM layouts
.. ==========================================================================

==============================
DRC of the SRAM layouts, SD1
==============================

1 Run
=====

The statement of work asks for a DRC-clean final GDS with the SRAM layouts
included. The sign-off command's DRC check runs the kit's KLayout deck on
the whole GDS but treats the kit's SRAMs as black boxes, and says so in its
report (run AC: "black boxes, not checked inside:
RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist"). The
inside of the SRAMs is therefore not judged by the sign-off.

Run SD1 ran the kit's deck (``run_drc.py``, main and extra rules with
density, one process each) on each SRAM's own GDS from the kit. The 256x32
took 6.5 minutes and the 512x64 11.6 minutes.

2 Result
========

Both layouts report the same rules, as the table below shows.

=====================  ===========  ===========  ============================================
Rule                   256x32       512x64       Meaning
=====================  ===========  ===========  ============================================
metal1_pin_Offgrid     8            8            Metal1 pin shapes off the drawing grid
M5.j                   1            1            global Metal5 density under 35%
TM1.c                  1            1            global TopMetal1 density under 25%
TM2.c                  1            1            global TopMetal2 density under 25%
=====================  ===========  ===========  ============================================

The three density rules are global rules of a die. A lone macro has no fill
around it, and the block's GDS passes the density rules at sign-off with its
fill. The eight off-grid Metal1 pin shapes lie inside each SRAM's own layout,
which the project takes unchanged from the kit, so every copy of an SRAM in
the block brings them along.

3 Open
======

The statement's requirement stays open under ``sram_drc`` in
``signoff/pending``. Whether the off-grid pin shapes also show in the block's
context was not run, because the block's whole GDS with the SRAMs flattened
into it would need the full deck over 8.8 mm2 on one core for the extra
rules.
