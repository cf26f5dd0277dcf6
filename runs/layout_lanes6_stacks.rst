.. ==========================================================================
.. layout_lanes6_stacks.rst   Runs S1 to S4 and AA: SRAM clocks by nearby
..                            nets, thinned channel stacks
.. ==========================================================================

==============================================================
SRAM clocks by nearby nets and thinned channel stacks, AA
==============================================================

1 Runs
======

Run AA is made by ``make`` from commit 022cb4c on eight threads, from the
floorplan on; its synthesized netlist is run Z's (the RTL of commit
836bd02), whose stage inputs are unchanged. Trials S1 to S4 were made from
working trees outside the repository and judged at global routing. S4's
scripts differ from run AA's in comments only, and its figures up to global
routing equal run AA's.

==========  ============================================================
Run         Change
==========  ============================================================
S1          run Z's placement, with SRAM clocks short of the band moved
            to a nearby clock net (section 2)
S2          as S1 from the floorplan, with the rail stacks inside each
            SRAM channel kept only within 40 um of its sides
S3          as S2, with the corridor thinned too and Metal5 straps that
            stop a halo short of an SRAM
S4          as S3, with each net keeping only its stack column nearest
            a channel's middle
AA          as S4 (commit 022cb4c)
==========  ============================================================

2 Changes and causes
====================

**SRAM clocks by nearby nets.** The clock tree stage moves each SRAM's
clock pin up its branch one level at a time, and a level is a step of 0.25
to 0.3 ns. In run Z four SRAMs stayed at 0.23 to 0.29 ns, under the band of
0.3 to 0.5 ns, because the next level up gave 0.52 to 0.57 ns. An SRAM
outside the band now tries the clock nets of its own branch within 250 um
of its clock pin, with room under the fanout limit, whose driver's output
would give a lead in reach (the wire from a driver to the SRAM's pin takes
up to 0.13 ns). Taking a pin off a net speeds up the net's other loads,
which can carry other SRAMs' capture registers: in run Z's tree three
SRAMs shared one net, and the first version of the step, which asked each
move to put its own SRAM in the band, took back moves that would have
brought the other two in. The step now tries every candidate of every SRAM
outside the band, and keeps the one move that leaves the fewest SRAMs
outside, then the least summed distance outside. From run Z's placement
(S1) it left one SRAM of twenty outside the band, at 0.543 ns. In run AA
one SRAM was outside after the level steps (carrier 2, branch 1); one move,
to a leaf net 152 um away, put it at 0.375 ns and all twenty inside.

**Rail stacks in the channels.** Each vertical overflow track of run Z lay
in a channel gcell that held a rail stack column: a stack's pads close about
six tracks on each of Metal2 and Metal4, the only layers that run along a
channel, and a channel of 140 um held seven such columns. With the middle
columns taken out (S2, S3) the vertical overflow moved to the columns left
near the channels' sides, where the SRAM capture registers stand. In run AA
each net keeps only its column nearest the middle of each channel and of the
corridor between carriers 1 and 2 (15,404 vias taken out); every rail there
takes its supply at one point, at most about 90 um from its ends.

**Metal5 straps at SRAM edges.** Both horizontal overflow tracks of run Z
lay in the gcell column at the east edge of carrier 2's west SRAM, where the
SRAM's supply stacks put a Metal5 pad on each supply pin under the
TopMetal1 strap over its edge, and the channel's Metal5 straps began 0.3 um
from the SRAM: 3 of 17 Metal5 tracks were left. Straps that stop at an SRAM
now stop its halo (10 um) short of it. From S3 on no horizontal overflow
remained.

**Overflow figure.** The flow read the overflow from the global router's
last GRT-9038 line. When the router's last round ends at zero it prints no
such line, so S4 read 1 where the router's final congestion report gave 0
(and the router noted that the congestion markers left were an earlier
route's, GRT-1279). The figure now comes from the Total row of the last
final congestion report, and is left out, which the flow's check fails,
where that row is missing.

3 Figures
=========

Figures at slow in ``func`` (5% derates, locked uncertainty) with
``scan_en`` free, estimated wires up to global routing. Overflow is the
global router's final figure after repair; the first route's is in
brackets.

==================================  ========  ========  ========  ========  ========
Figure                              S1        S2        S3        S4        AA
==================================  ========  ========  ========  ========  ========
Placement, ``clk_core`` func (ns)   -0.230    -0.230    -0.230    -0.240    -0.240
SRAMs outside the band at the tree  1         0         1         0         0
Global routing (ns)                 +0.092    +0.387    +0.213    +0.304    +0.304
Hold at global routing, fast (ns)   +0.062    +0.083    +0.063    +0.071    +0.071
Overflow after repair (first)       2 (5)     4 (2)     3 (3)     0 (1)     0 (1)
Cells at global routing             191,803   189,562   191,051   192,931   192,931
==================================  ========  ========  ========  ========  ========

Run Z against run AA, from the flow's figures and from
``scripts/check_floorplan.py``, ``scripts/check_layout.py`` and
``scripts/check_clock.tcl`` on run AA's placed and routed DEF:

=======================================  ==============  ==============
Figure                                   Run Z           Run AA
=======================================  ==============  ==============
Placement, ``clk_core`` func (ns)        -0.230          -0.240
Placement, recovery (ns)                 +1.040          +1.520
WNS after the clock tree (ns)            +0.129          +0.239
Overflow, first global route             3               1
Overflow after repair                    5               0
WNS at global routing (ns)               +0.317          +0.304
WNS after routing (ns)                   +0.325          +0.288
Hold after routing, fast (ns)            +0.100          +0.100
Router violations                        0               0
Cells after routing                      197,919         193,232
Cell area after routing (mm2)            3.310           3.287
Utilization of the free core             57.5%           57.1%
Floorplan and scan checks                37 of 37        37 of 37
Decap, squares of logic without          0 of 657        0 of 659
Spares, farthest flop (um)               185             190
Clock skew, ``clk_core`` (ns)            0.242           0.237
Mean insertion delays apart (ns)         0.070           0.000
SRAM clock leads (ns)                    0.227 to 0.449  0.318 to 0.414
SRAMs outside the lead band              4               0
=======================================  ==============  ==============

``make equiv`` proved run AA's routed netlist equal to the synthesized one
and that one equal to the RTL.

4 Sign-off
==========

The sign-off command's whole run on run AA's GDS, on six cores with
``--record``, ended SIGNOFF PASS after 80 minutes (run Z's took 61) and
wrote ``signoff.csv`` in this folder. From its log and report::

    PASS  slack        42 of 42 items passed, 1252 s
    PASS  power        4 of 4 items passed, 1466 s
    PASS  lvs          11 of 11 items passed, 2797 s
    PASS  ir           2 of 2 items passed, 3233 s
    PASS  drc          3 of 3 items passed, 3476 s
    PASS  rtl          7 of 7 items passed, 3810 s
    PASS  mutants      2 of 2 items passed, 4092 s
    PASS  routing      6 of 6 items passed, 4782 s
    SIGNOFF PASS lahr_rad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==========================================
Figure                          Run AA, sign-off (run Z)
==============================  ==========================================
Setup, ``func``                 +0.260 ns slow, +1.807 typical, +2.480
                                fast (+0.295 slow)
Hold, ``func``                  +0.283 ns slow, +0.160 typical, +0.068
                                fast (+0.078 fast)
Recovery, ``func``, slow        +1.536 ns (+1.971)
Setup and hold, ``shift``       +20.479 ns slow; hold +0.076 ns fast
DRC, LVS, router, antennas      0, clean, 0, pass
Static IR                       0.425% VDD, 0.317% VSS at 91.3 mW
                                (0.279% and 0.215% at 92.3 mW)
rtl                             24,672 of 26,235 registers proved, the
                                rest with 0 differences in 64 random runs
Gate simulation                 20 of 20
Mutants                         27 of 30, control 15 of 20 (the same)
Storm record latency            13,019 cycles (the same)
==============================  ==========================================

The worst setup path at sign-off is an SRAM read, carrier 6's branch 0
``A_DOUT[5]`` to ``capture_data[5]``, 35 ps less than run Z's worst (also a
read); the worst hold path ends at an SRAM's data input (carrier 3, branch
1), 11 ps less than run Z's. The static drop rose by about half with the
channel stacks thinned, to about a quarter of the limit of 1.6%; the worst
VDD point lies at a clock leaf buffer in carrier 3's channel and the worst
VSS point in carrier 2's channel. ``scripts/check_power.py`` on this
run's drop and currents, scaled to 1.25 times the storm power, gives
0.531% (VDD) and 0.397% (VSS) against 2%, with at most 31% of a DC current
limit (a VDD Metal1 rail in the band just above carrier 4's east SRAM;
run Z 28%).
``make gatesim-scan`` and ``make gatesim-xprop`` passed on run AA's routed
netlist (16 chains, 26,235 scan flops, 2,255 shift cycles; control outputs
known for 400 cycles after reset).

5 What failed or went unchecked
===============================

* The flow's placement figure with ``scan_en`` free is -1.047 ns, on
  scan-enable paths that no mode times at the functional period.
* The outline (8.81 mm2) and the cell count (151,578 synthesized, 193,232
  routed) stay above the statement of work's 7 mm2 and about 105,000.
* The SRAM clock step is a search over the nets near each SRAM; it reached
  the band in run AA and in S2 and S4, and left one SRAM outside in S1
  (0.543 ns) and S3 (0.271 ns). Another placement can leave one outside
  again, which ``make check-clock`` then fails.
* The channel rails now take their supply at one column per net; the
  drop there is read only through the sign-off command's static IR run
  and ``scripts/check_power.py`` (section 4), with no analysis of the
  channel rows alone. Setup and hold at sign-off are 35 ps and 11 ps
  below run Z's, though both pass.
* Trials S1 to S4 were not routed; their working trees were not
  committed, and their changes are described in section 1.
* The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
