.. ==========================================================================
.. closure_ad.rst   Runs AD0 to AD2: the three area attempts together
.. ==========================================================================

=================================================
The area attempts together in one layout, AD1
=================================================

1 Runs
======

Runs AD0 to AD2 put the three area attempts and the other flow changes
into one layout: the registers cut from the RTL (run U1), the flow
settings for area (run I6), the outline that follows the final cell area
(runs F1 to F5) sized for 3.155 mm2 of cells, the SRAM clock lead built as
per-pin insertion targets of the clock tree (runs K1 to K3), the flow's
timing of ``func`` and ``shift`` as modes with the ECO stage (runs X1 to
X4). Each was made by ``make`` on eight threads from the floorplan on.

2 Clock tree under two modes, AD0
=================================

In run AD0 the tree builder built none of the SRAM clock targets. Its
``clk_core`` tree came out at 3.731 to 3.854 ns with 123 ps of skew, and
every SRAM clock led its capture registers by -0.046 to 0.079 ns, where
run K1 had built them at 0.378 to 0.497 ns. The difference was the modes:
with ``func`` and ``shift`` both defined, the tree builder removes the
latencies set on the SRAM clock pins ("The latency set on 40 clock pins is
removed") but builds them as no skew. Two trials of the clock tree stage
on AD0's placement separated the causes, as the table below shows.

==========================================  ================  ==============  ===============
Trial                                       Tree latency, ns  Skew, ps        SRAMs off band
==========================================  ================  ==============  ===============
Two modes, run I6's tree settings (AD0)     3.731 to 3.854    123             20
Two modes, run AB's tree settings           3.827 to 3.932    105             not built
``func`` alone during the tree              3.014 to 3.526    513             0
==========================================  ================  ==============  ===============

The clock tree stage now loads ``func`` alone, with ``scan_en`` free,
builds the tree, and then defines both modes for its repair and reports.

3 Run AD1
=========

Run AD1 is the result. Its figures at each stage are given below (slow
corner for setup, fast for hold, ``func``).

==================  ===========  ==========  ==========  =====================
Stage               Setup, ns    Hold, ns    Overflow    Other
==================  ===========  ==========  ==========  =====================
Placement           -1.227       before tree             ``clk_core`` -1.230
Clock tree          +0.423       +0.050
Global routing      +0.382       +0.064      8
Detailed routing    +0.239       +0.069                  router violations 0
ECO stage           +0.239       +0.069                  nothing to repair
ECO, fill bound     +0.210       +0.075
==================  ===========  ==========  ==========  =====================

The die is 2,465.28 by 3,201.66 um (7.893 mm2), against 8.814 mm2 in run
AB. The routed block has 173,440 cells (run AB 193,232), and its final
standard cells take 3.087 mm2 (60.7% of the free core) against 3.429 mm2.
``make check-floorplan`` (39 of 39), ``flow-check``, ``check-layout`` and
``check-clock`` pass, with the two flow figures below listed as open in
``signoff/pending``. The SRAM clocks lead their capture registers by 0.363
to 0.452 ns (mean 0.397), and the skew is 0.137 ns on ``clk_core`` and
0.008 ns on ``clk_reg``. Spares are 1.69% of instances (183 clusters), the
farthest flop 154 um from a spare flop, and no 100 um square of logic lacks
decap.

Two flow figures miss their bars. The placed slack before the tree is
-1.227 ns against -0.39 ns, which the tree stage's repair turns into
+0.423 ns. Global routing leaves 8 gcell edges over their adjusted capacity
by one track each (7 on Metal4), at the mouths of carrier 2's and carrier
5's channels and in the pair gap between carriers 2 and 3, all with free
tracks, and detailed routing ends with no violation.

4 Wider channels, AD2
=====================

Run AD2 widened the channels from 140 to 150 um, to add vertical tracks at
the mouths where AD1's overflow lay. It placed differently and came out
worse at every stage: placed slack -2.932 ns, two SRAM clocks outside the
lead band after the tree, setup +0.140 ns and 6 overflow edges at global
routing. The channels went back to 140 um.

5 Metal2 density
================

The GDS step of run AD1 stopped: after the density fill, Metal2 covered
33.0% of the die against the kit's minimum global density of 35%. Every
other layer passed, as the fill step's report shows::

    layer          fill           global       window min       window max  result
    Metal2       131924    19.8 ->  33.0    10.1 ->  25.7    31.7 ->  40.7  global 33.0% < 35%
    Metal3       139186    22.4 ->  36.2    14.2 ->  27.8    31.6 ->  47.0  pass

In run AB the same fill brought Metal2 from 17.5% to 35.6%. The SRAMs take
32.9% of AD1's die against 29.5% of AB's, and AD1's routed logic at 60.7%
of its free core leaves less room between the Metal2 wires, so the fill
added 13.2 points against 18.1. No fill with these shapes reaches 35% on
AD1's layout.

The outline is therefore sized at 52% of the free core for AD1's 3.087 mm2
of cells, which gives a die of 2,595.36 by 3,371.76 um (8.751 mm2) with
29.7% of it under SRAMs, and this is the layout of the release run. The
statement's 62% stays open under ``outline_utilization`` in
``signoff/pending``, and the 7 mm2 goal stays open with it. A fill with
narrower shapes or tighter packing on Metal2, which would let the outline
shrink again, was not tried.

A later measurement (``runs/fill_metal2.rst``) showed that the SRAMs are
not the cause. Their layouts carry 38.0% (512x64) and 36.5% (256x32) Metal2 over their
boxes, so they raise the global figure, and the fill used only about half
of the room in which a legal fill shape could stand. The fill at the
kit's limits reaches 39.1% at 62%.

6 Not checked
=============

AD1 was not signed off, since its GDS step stopped. The release run
(``runs/release_ae.rst``) rebuilds the 52% outline from a fresh clone. AD0 and AD2 stopped at global routing
and were not routed. AD0's figure of -0.005 ns at global routing comes from
the same tree at six threads.
