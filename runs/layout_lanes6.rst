.. ==========================================================================
.. layout_lanes6.rst   First full layout to global routing at 6 lanes
.. ==========================================================================

==================================
Layout to global routing, 6 lanes
==================================

1 Run
=====

The flat netlist at 6 lanes was taken through floorplan, scan replacement,
global placement, scan stitching, placement, clock tree and global routing
with ``make grt LANES=6``, twice. Run A used the RTL as the peak selector
first landed, and run B the same outline and scripts with the later peak
selector, correlator window and lanes. Timing is at the slow corner in
``func`` with the locked uncertainty and a derate of 5% each way. The
figures are estimates from placement and global-route parasitics. No
detailed routing has run.

2 Outline
=========

The outline is derived from the synthesized area below. The growth from
the netlist after scan replacement to the routed cells (15.5%) is the one
measured on the earlier trial layout, and decap and spares are added as
the specification budgets them.

==============================================  ==========
Item                                            Area (mm2)
==============================================  ==========
Standard cells of synthesis                     2.518
Scan flops, 24,746 at 14.5 um2 more each        0.359
Tree and repair buffers (15.5%)                 0.446
Decap (4%) and spares (1.5%)                    0.158
Cells of the final layout                       3.481
Free core at 62%                                5.614
SRAMs, 16 x 0.150 and 4 x 0.049                 2.600
Keep-out inside the core                        0.084
Core                                            8.298
==============================================  ==========

At 1.3:1 the core is 2,526.24 um wide (5,263 sites) and 3,284.82 um tall
(869 rows). With margins of 10.08 um and 11.34 um the die is 2,546.40 by
3,307.50 um, or 8.42 mm2. This is 1.42 mm2 over the outline limit of
7 mm2. The die would stay within 7 mm2 only with about 2.6 mm2 of final
cells, which the netlist at 6 lanes exceeds at placement (3.03 mm2 in
run B). Run B's netlist holds 26,593 flops, which scan replacement counts,
and so adds 0.027 mm2 to the table's scan line.

3 Floorplan and scan
====================

The floorplan check passed every one of its 37 items on run A's placed DEF.
The main figures are given below.

============================================  ==============================
Item                                          Result
============================================  ==============================
Macros                                        20 of 20 fixed, pins facing
                                              their channels
Channels, gaps, corridor                      110.1, 9.8 to 10.3, 119.7 um
Carrier 7's pair                              raised to 313.7 um
Keep-out                                      no cells, rows or grid on
                                              Metal1 to Metal5
Supply pins                                   3 north and 2 south on
                                              TopMetal1, each rail
Metal5 supply per net                         19.7%
Scan chains                                   15 on ``clk_core`` of 1,642
                                              or 1,643 flops, chain 7 on
                                              ``clk_reg`` of 105 flops
Chain ends on a synchroniser's first stage    none
============================================  ==============================

The build folder was rebuilt twice at the RTL's default of 10 lanes by
another ``make grt`` while run B was analysed, so run B's placed DEF was
replaced before its own check. The check run on the 10-lane placement that
replaced it also passed all 37 items, with 26,593 flops in 16 chains and
the band at 63.0%.

4 Timing and routing
====================

The stage figures of both runs are given below. Hold at placement is before
any repair. Run B's synthesis had 161,979 cells and an estimated worst
slack of -5.128 ns, again in the peak selector.

=====  ================  =========  ============  ==========  ========  =========  ============
Run    Stage             WNS (ns)   TNS (ns)      Hold (ns)   Overflow  Cells      Area (mm2)
=====  ================  =========  ============  ==========  ========  =========  ============
A      Placement         -4.742     -1,002.8      -0.574      --        185,644    3.065
A      Clock tree        -2.688     -361.8        0.058       --        199,964    3.250
A      Global route      -2.826     -330.5        0.060       167       202,944    3.321
B      Placement         -3.370     -1,300.4      -0.548      --        185,478    3.032
B      Clock tree        -2.324     -244.1        0.072       --        199,347    3.254
B      Global route      -2.445     -240.9        0.046       180       201,384    3.279
=====  ================  =========  ============  ==========  ========  =========  ============

The worst slack by unit is given below. Units without a figure meet
timing.

==========================  ==============  ================  ================
Unit or port                A placement     A global route    B global route
==========================  ==============  ================  ================
Peak selector               -4.742          -2.826            -2.445
Buffer ports                -1.936          -0.278            -0.466
Scheduler                   -1.933
Estimator                   -1.791                            -0.036
Ingest                      -1.389
Correlator window           -1.046
Correlator lanes            -0.404                            -0.198
Regenerator                 -0.535                            -0.007
Record FIFO and output      -0.580
Registers                   -0.160
``scan_out``                                -2.224            -2.247
``m_axis_*``                                -1.109            -0.646
``s_axis_tready``                           -0.355            -0.166
==========================  ==============  ================  ================

At placement the reset port's recovery paths lead in the buffer ports and
the scheduler (-1.94 ns), because the port reaches the flops past the
synchroniser (see the synthesis record). The clock tree and repair remove
them.

The goal of -0.39 ns on ``clk_core`` at placement is missed. After the
clock tree and repair the peak selector alone remains far from closing,
because its compare tree needs about 12 ns in one cycle. The SRAM read
paths are given below.

==================  ===========  ===========  ===========  ====================================
SRAM                A placement  A global     B global     Worst path in run B
                                 route        route
==================  ===========  ===========  ===========  ====================================
512x64 buffers      -0.408       -0.158       -0.466       ``g_carrier[4]`` branch 0, bit 2
256x32 lists, FIFO  0.486        0.497        0.400        ``u_peak_select`` bank 0, bit 1
==================  ===========  ===========  ===========  ====================================

The 512x64 read paths miss by up to 0.47 ns, which the early SRAM clock of
0.4 ns that the specification plans would mostly recover. The clock tree
script does not yet take the SRAM clocks early.

The port paths after global routing are timed from the clock port with the
capture clock's latency left out of the budget (3.65 ns of tree to the
``result_data`` flops in run A). Whether the port budgets count from the
mean arrival in the flow's reports has not been checked, so the port rows
may overstate the miss. Sign-off's whole run judges them.

In run A the overflow of 167 tracks lies mostly on Metal5 (84) and Metal4
(48). The tightest area is the mouth of carrier 1's channel at x = 907 um on
the north row's edge, at 117% of the capacity that detailed routing can
fill, and 1.5% of the die is above 100%. Further overflow lies on Metal5
over the south SRAMs of carrier 5, where it is the only signal layer, from
nets of the correlator window. In run B the overflow of 180 tracks is
mostly on Metal5 (122), the tightest area is the mouth of carrier 6's
channel on the south row's edge (116%), and 3.3% of the die is above 100%.

5 Regions
=========

The utilization of each region is given below. The band and the corridor
hold to 70% throughout. Three or four channels pass 70% after the repair
of the clock tree and global route.

==========  ==========  ===========  ============  ============
Region      Rows (mm2)  A placement  A global      B global
                                     route         route
==========  ==========  ===========  ============  ============
Band        3.925       58.4%        62.5%         62.0%
Channel 0   0.070       48.2%        64.9%         71.9%
Channel 1   0.070       63.3%        73.9%         76.6%
Channel 2   0.070       53.4%        63.5%         75.6%
Channel 3   0.070       60.3%        66.6%         64.1%
Channel 4   0.070       61.2%        70.3%         57.0%
Channel 5   0.070       62.8%        74.1%         76.6%
Channel 6   0.070       56.3%        66.8%         67.2%
Channel 7   0.070       66.5%        78.1%         69.9%
Corridor    0.078       64.0%        68.0%         65.8%
South gap   0.078       61.9%        66.2%         60.4%
Whole core  5.302       57.8%        62.6%         61.9%
==========  ==========  ===========  ============  ============

The picture (run B after global routing) shows cells in the pocket below
carrier 7 and at the row ends, which the specification keeps free of logic.
No placement blockage holds them out yet.

6 Static IR
===========

A first static IR figure was taken on run A's routed grid at the typical
corner, with every net toggling at 10% because the storm power is not yet
measured. The five taps of each rail were given as voltage sources.

======  ===========  ============  ==========
Rail    Power (W)    Worst drop    Limit
======  ===========  ============  ==========
VDD     0.312        8.65%         1.6%
VSS     0.312        6.92%         1.6%
======  ===========  ============  ==========

The drop is four to five times the limit. With five taps per rail on a die
3.3 mm tall, the current crosses up to 1.6 mm of TopMetal1 and Metal5 from
the nearest tap. The figure is an estimate, and the grid must be revised
before the outline is frozen.

7 Early sign-off
================

``signoff run signoff/lahr_rad.toml --early`` on run A's placed DEF gave
SIGNOFF PARTIAL, the best verdict of an early run: lock, sdc (21 items),
constrained (19 items) and exceptions (3 items) passed, with 108,720
endpoints timed. Placement is not applicable on this kit, which needs no
taps. The early runs that followed read a DEF that the concurrent 10-lane
builds were rewriting and do not stand for run B. The first stopped because
a second list of open items (``tb/pending``) stood for a while beside
``signoff/pending``, the second ended with exit status 2 and no message,
and the third passed as above with 116,120 endpoints.

8 Failed or unchecked
=====================

The following were not met or not run:

* setup slack at slow after global routing (-2.445 ns in run B),
* global-route overflow (180 tracks in run B),
* region utilization in four channels after repair,
* static IR drop on both rails,
* the outline limit of 7 mm2,
* detailed routing and its DRC count, which have not run,
* the equivalence check of the layout netlist, which was stopped twice
  (once from outside, once because the RTL and the synthesis stages it
  reads had changed under it) and has no verdict,
* the placement-stage analysis and floorplan check of run B.
