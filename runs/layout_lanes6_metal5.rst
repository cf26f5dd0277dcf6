.. ==========================================================================
.. layout_lanes6_metal5.rst   Runs X1 to X16 and Y, pair gaps and Metal5
.. ==========================================================================

====================================================
Pair gaps, carrier 7's gap and Metal5, runs X1 to Y
====================================================

1 Runs
======

Runs X1 to X16 and Y start from run W (``runs/layout_lanes6_channels.rst``):
the frozen RTL of commit 4c08c0a, its synthesized netlist, and the scripts
of commit 3a91c73. Each redoes every stage from the floorplan on eight
threads. Runs X1 to X16 were judged at global routing and not routed; most
were made two at a time, from working trees outside the repository. Run Y
was routed, filled and streamed, and is made by ``make`` from commit a54444f.
Figures are at the slow corner in ``func``, with the locked uncertainty and
5% derates, on estimated wires at global routing; overflow is counted after
repair at global routing, as in the run table.

==========  ============================================================
Run         Change from run W
==========  ============================================================
X1          each carrier's registers kept out of the other channels and
            the other units' registers out of all channels, by regions
X2          pairs 20 um apart instead of 10 um
X3          as X2, mouths 20 um wider on each side
X4          pairs 30 um apart, mouths 20 um wider on each side
X5          pairs 30 um apart
X6          pairs 40 um apart
X7          TopMetal1 straps and their stacks at half the density
X8          no supply vias under the full placement blockages
X9          as X2, with the decap fix below, and the SRAM stacks' top via
            one cut high
X10         as X2, carrier 6 40 um west, no cells between carriers 6 and 7
X11         global routing told to spend up to 100 rounds (on X2 and W)
X12         placement aiming at 90% of the routing capacity (on X2 and W)
X13         Metal5 supply straps one of each net every six rows instead of
            two in every three (on X2 and W)
X14         as X13 on X2, with carrier 6 20 or 40 um west (gaps between
            carriers 6 and 7 of 40 or 60 um), no cells there
X15         as X14 at 60 um, TopMetal1 at half the density; and, apart,
            stacks 1.4 um wide
X16         as X14 at 60 um, channels 150 or 160 um wide
Y           as X14 at 60 um (commit a54444f)
==========  ============================================================

2 Cause and fix
===============

**Gaps behind the SRAMs.** Run W's 12 overflow tracks lay in single gcells.
Five were where the 10 um gaps between back-to-back pairs meet the band:
nets from a channel to band logic behind its SRAM cross the SRAM on Metal5
and turn into the gap, which serves as a chimney. The gcells that straddle
an SRAM edge there have 6 to 17 vertical tracks. Pairs 20 um apart (run X2)
halved the overflow to 6. At 30 um (runs X4 and X5) rows come into the gap
and cells fill it, and the overflow rose to 17 in both.

**Metal5.** Over an SRAM, Metal5 is the only layer that signals cross it
on, and each horizontal overflow of runs W and X2 lay at an SRAM edge or
beside a mouth, where global routing saw 1 to 5 horizontal tracks in a
gcell of 7.2 um. The supply straps on Metal5, 2.4 um wide on two rows of
every three, took over 40% of Metal5 over the rows. One strap of each net
every six rows (run X13) raised global routing's Metal5 resources from
1,361,372 to 1,979,310 and left no horizontal overflow: 4 tracks on run W's
floorplan and 1 on run X2's. The layout tool's own drop analysis, with its
default activity and the five supply pins as sources, gave 16.0% per watt
on VDD for run W and 15.9% for the halved straps at the clock tree stage
(9.55% at 0.597 W and 8.97% at 0.563 W): the TopMetal1 straps set the drop.
These figures only compare grids; the drop at sign-off is in section 4.

**Carrier 7.** Carrier 7's raised pair opens its channel to the north, away
from the band logic that its port talks to beside carrier 6, and runs W,
X2 to X5, X7, X9, X12 and X13 each had one to three overflow tracks where
the gap between carriers 6 and 7 meets the band (run X8's were not listed). Moving carrier 6 west into the empty gap
between carriers 5 and 6 and keeping the widened gap free of cells (runs
X10 and X14) took them away in each run. Run Y keeps a gap of 60 um; the
gap between carriers 5 and 6 is 100 um.

**Decap in a mouth.** Run X6 stopped at global routing: a top-up decap cell
stood under a mouth's placement blockage (DPL-0033). The top-up now keeps
clear of placement blockages. The fix changes no run before X6.

**Tried and dropped.** Regions (run X1): the layout tool closes every region
to cells of no region, clock and repair buffers among them, so the channels
could not keep their own logic; placement stopped (GPL-0303). Wider mouths
(X3, X4) put cells beside them and raised the overflow. TopMetal1 at half
the density (X7, X15) gave 6% more vertical tracks and left the overflow
where it was, and doubled the drop in the analysis above. Removing the
supply vias under the blockages (X8) left the rails of the channels' mouth
rows unconnected. One-cut SRAM stacks (X9) left the Metal4 to Metal5 via
and its Metal5 pad as they were. More routing rounds (X11) changed nothing:
global routing ends on its own once every edge has its tracks, and the
remaining overflow lies in the reserved share. Placement aimed at 90% of
the capacity (X12) and wider channels (X16) did no better than the run they
were made from. Stacks 1.4 um wide (X15) are under TopMetal1's minimum
width of 1.64 um (PDN-0106).

3 Figures
=========

===========  ==========  ==========  ==========  ==============================
Run          Overflow    WNS (ns)    Hold, fast  Note
===========  ==========  ==========  ==========  ==============================
W            12          +0.346      +0.073      run W's global route
X1           --          --          --          stopped at placement
X2           6           +0.241      +0.077
X3           18          +0.155      --
X4           17          +0.176      +0.085
X5           17          +0.208      --
X6           --          --          --          stopped at global routing
X7           13          +0.172      --
X8           14          +0.315      +0.062      supply check failed
X9           7           +0.245      +0.071
X10          8           -0.100      +0.082
X11 on X2    6           +0.241      --          same as X2
X11 on W     12          +0.346      --          same as W
X12 on X2    9           +0.352      +0.065
X12 on W     14          +0.321      --
X13 on X2    1           +0.264      +0.077
X13 on W     4           +0.360      +0.073
X14, 40 um   3           +0.224      +0.087
X14, 60 um   4           +0.374      +0.060      same as run Y
X15          3           +0.289      +0.091      TopMetal1 at half density
X16, 150 um  2           +0.306      +0.078
X16, 160 um  3           +0.283      +0.039
===========  ==========  ==========  ==========  ==============================

A dash is a figure that was not kept. The overflow moves by several tracks
between runs that differ only a little, so a single run does not rank
changes of one or two tracks; runs X13 and X14 were kept for what they
remove in every run made with them.

Run Y against run W, from the flow's figures, ``scripts/check_floorplan.py``
on the placed DEF and ``scripts/check_layout.py`` and
``scripts/check_clock.tcl`` on the routed DEF:

=======================================  ==============  ==============
Figure                                   Run W           Run Y
=======================================  ==============  ==============
WNS at placement (ns)                    -0.904          -0.694
WNS after the clock tree (ns)            +0.271          +0.158
Overflow, first global route             14              2
Overflow after repair                    12              4
WNS at global routing (ns)               +0.346          +0.374
WNS after routing (ns)                   +0.328          +0.336
Hold after routing, fast (ns)            +0.100          +0.100
Router violations                        0               0
Cells after routing                      188,155         186,862
Cell area after routing (mm2)            3.194           3.194
Metal5 resources of global routing       1,361,372       1,981,889
Pair gaps (um)                           10              19.4 to 19.9,
                                                         59.7 (6 to 7)
Utilization of the free core             55.5%           55.5%
Decap, squares of logic without          1 of 657        0 of 659
Clock skew, ``clk_core`` (ns)            0.202           0.233
Mean insertion delays apart (ns)         0.060           0.111
SRAM clock leads (ns)                    0.300 to 0.445  0.305 to 0.454
=======================================  ==============  ==============

Run Y's four overflow tracks after repair lie in four gcells, one track
each, all vertical, all over the reserved share with free tracks left:
three in carrier 4's and carrier 5's channels about 100 to 170 um from
their mouths, and one in carrier 1's channel about 110 um from its mouth.
``make final`` run twice from the same files gave the same routed DEF, byte
for byte.

4 Sign-off
==========

The sign-off command's whole run on run Y's GDS, on six cores with
``--record``, ended SIGNOFF PASS after 54 minutes and wrote
``signoff.csv`` in this folder. From its log and report::

    PASS  slack        42 of 42 items passed, 640 s
    PASS  rtl          7 of 7 items passed, 1922 s
    PASS  lvs          11 of 11 items passed, 2112 s
    PASS  gatesim      20 of 20 items passed, 2377 s
    PASS  ir           2 of 2 items passed, 2684 s
    PASS  routing      6 of 6 items passed, 2833 s
    PASS  drc          3 of 3 items passed, 3032 s
    PASS  mutants      2 of 2 items passed, 3209 s
    SIGNOFF PASS lahr_rad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==========================================
Figure                          Run Y, sign-off (run W)
==============================  ==========================================
Setup, ``func``                 +0.258 ns slow, +1.692 typical, +2.389
                                fast (+0.328 slow)
Hold, ``func``                  +0.274 ns slow, +0.150 typical, +0.083
                                fast (+0.055 fast)
Setup and hold, ``shift``       +21.345 ns slow; hold +0.082 ns fast
DRC, LVS, router, antennas      0, clean, 0, pass
Static IR                       0.272% VDD, 0.237% VSS at 92.8 mW
                                (0.318% and 0.220% at 91.4 mW)
rtl                             23,926 of 25,527 registers proved, the
                                rest with 0 differences in 64 random runs
Gate simulation                 20 of 20
Mutants                         27 of 30, control 14 of 20
Storm record latency            12,979 cycles
==============================  ==========================================

The worst setup path at sign-off runs inside the correlator window
(``u_corr_window.window_branch1[720]`` to ``sums_data[446]``); the flow's own
extraction read +0.336 ns there, 0.08 ns more than sign-off.
``scripts/check_power.py`` on this run's drop and currents, scaled to 1.25
times the storm power, gives 0.339% (VDD) and 0.297% (VSS), with at most 28%
of a DC current limit (VDD TopMetal1 at a south supply bar; 27% on the
Metal1 rails).

The stricter antenna deck that the sign-off command's notes give for this
kit, which counts no diode as protection where only a higher metal joins it,
was run with KLayout as a probe on run W's GDS and on run Y's GDS: each
reported no marker in any of its 31 rules, in 66 and 64 minutes on two
threads. The sign-off command's own antenna check passes on both.

5 What failed or went unchecked
===============================

* Global routing still leaves 4 overflow tracks, all over the reserved
  share of the capacity with free tracks left; detailed routing ends with
  no violation. The aim of no overflow at global routing is not met.
* Setup slack at sign-off fell from +0.328 ns (run W) to +0.258 ns, on a
  path inside the correlator window.
* Runs X1 to X16 were not routed, and their cell areas and some hold figures
  were not kept. Their working trees were not committed; their changes are
  described in section 1.
* The drop figures of section 2 come from the layout tool's own analysis
  at its default activity, which only compares grids.
* The die is still 8.81 mm2 against 7 mm2: the outline was not changed.
* The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
