.. ==========================================================================
.. layout_lanes6_sums.rst   Runs Z1, T1 to T5 and Z: two-cycle segment sums,
..                          buffers before placement, reset trees
.. ==========================================================================

======================================================================
Two-cycle segment sums, buffers before placement and reset trees, Z
======================================================================

1 Runs
======

Run Z is made by ``make`` from commit 3562fa9 (the RTL of commit 836bd02)
on eight threads. It keeps run Y's floorplan, grid and settings
(``runs/layout_lanes6_metal5.rst``). Runs Z1 and T1 to T5 start from the
same synthesized netlist and floorplan; T1 to T5 were made from working
trees outside the repository and judged at placement, the clock tree or
global routing. Run T1's stages are run Z's: its folder was taken over and
routed, and the stage inputs of the two are the same files.

==========  ============================================================
Run         Change
==========  ============================================================
Z1          run Y's scripts on the new netlist, with the reset trees
            rebuilt after placement (section 2)
T1          as Z1, with the synthesis buffers taken out before placement
T2          as T1, with timing-driven placement told to keep the netlist
            as it is (no buffering or sizing of its own)
T3          as Z1 (T1 without taking out the synthesis buffers), with the
            decap fix below, to global routing
T4          as T1, with an SRAM short of the lead band clocked one level up
            through a clock buffer of its own
T5          as T4, trying each clock buffer size at the SRAM's pin
Z           as T1 (commit 3562fa9)
==========  ============================================================

2 Changes and causes
====================

**Segment sums over two cycles (RTL).** The correlator window formed the
four segment sums of each offset in one cycle: three-term adds of the
taps, a constant multiply by 181 and rounding. That path was run Y's worst
at sign-off (+0.258 ns, ``window_branch1`` to ``sums_data``) and its worst
register path at placement (-0.630 ns in ``func``). The sums and
differences of the taps are now registered (704 flops) and the rotated
sums taken one edge later; the lanes' controls follow one cycle later, so
the lanes see the same timing. The bench passes, and the storm latency is
13,019 cycles, 40 more than run Y's (one per search). The specification
(section 7 and the correlator's latency in section 13) says so.

**Reset trees.** Timing-driven placement buffers nets for its own timing.
On run Y's placement the core reset reached its 3,500 or so flops through
755 buffers, up to 39 in series, and the recovery checks missed by 0.69 ns
before the clock tree. The buffers of both internal reset trees (664 in run
Z1, 633 in run Z) are now taken out after that placement, and repair builds
the trees anew: recovery reads +1.040 ns at placement in run Z.

**Synthesis buffers.** The layout tool reports that the netlist's buffers
were chosen before the cells had places (GPL-9001, 6,359 of them). Taking
them out before the first placement (run T1) let the search for SRAM
capture registers, which follows each read data pin to its flop, find 1,047
of them behind their pins against 847 (run Z1) and 798 (run Y); the others
stood behind buffers of the placer's. The register paths of ``clk_core``
in ``func`` then read -0.230 ns at placement, where run Z1 read -0.780 ns
on SRAM read paths and the buffer ports' result paths.

**Decap top-up.** Run T1's first global routing stopped in legalisation
(DPL-0005, one overlap): two top-up decap cells, placed where repair had
left a square of logic without decap, stood on the same site. Top-up cells
now keep clear of each other.

**Figures in func.** The flow leaves ``scan_en`` free, so that shift paths
get hold repair, and its setup figure before the clock tree is set by
scan-enable paths timed at the functional period, which no mode has. The
stage reports now also give the worst setup slack of ``clk_core`` and of
the recovery checks at slow with ``scan_en`` held low, as ``func`` holds
it, and the flow's check fails a placement whose ``clk_core`` figure is
below -0.39 ns (seen to fail on a figure of -0.5 ns).

**Tried and dropped.** Timing-driven placement without its own buffering
and sizing (T2) read -1.600 ns on ``clk_core`` at placement with 191,109
cells. Keeping the synthesis buffers (T3) gave 2 overflow tracks at global
routing against T1's 5, but +0.074 ns against +0.317 ns, and missed the
placement bar. SRAM clocks through a buffer of their own (T4, T5): one
level up the tree gave these SRAMs leads of 0.52 to 0.57 ns, but a buffer
driving the SRAM's clock pin took back 0.3 ns or more at every size, and
the leaf nets that the SRAMs left sped up their other loads, among them
capture registers; in T5 the four SRAMs ended at 0.171 to 0.290 ns, no
better than without (T4 brought carrier 3's two to 0.333 ns and carrier 2's
branch 1 down to 0.159 ns).

3 Figures
=========

Figures at slow in ``func`` (5% derates, locked uncertainty), with
``scan_en`` free as the flow times it unless the row says func; estimated
wires up to global routing.

==================================  ==========  ==========  ==========  ==========
Figure                              Z1          T3          T4          Z (= T1)
==================================  ==========  ==========  ==========  ==========
Placement, flow (ns)                -2.231      -2.231      -1.042      -1.042
Placement, ``clk_core`` func (ns)   -0.780      -0.780      -0.230      -0.230
Placement, recovery (ns)            +1.020      +1.020      +1.040      +1.040
Clock tree stage (ns)               --          +0.193      +0.132      +0.129
Global routing (ns)                 --          +0.074      +0.331      +0.317
Hold at global routing, fast (ns)   --          +0.078      +0.065      +0.066
Overflow after repair               --          2           3           5
Cells at global routing             --          189,908     191,630     197,719
==================================  ==========  ==========  ==========  ==========

Run Y against run Z, from the flow's figures and from
``scripts/check_floorplan.py``, ``scripts/check_layout.py`` and
``scripts/check_clock.tcl`` on run Z's placed and routed DEF:

=======================================  ==============  ==============
Figure                                   Run Y           Run Z
=======================================  ==============  ==============
Synthesized cells                        149,906         151,578
Placement, ``clk_core`` func (ns)        -0.630          -0.230
Placement, recovery (ns)                 -0.690          +1.040
WNS after the clock tree (ns)            +0.158          +0.129
Overflow, first global route             2               3
Overflow after repair                    4               5
WNS at global routing (ns)               +0.374          +0.317
WNS after routing (ns)                   +0.336          +0.325
Hold after routing, fast (ns)            +0.100          +0.100
Router violations                        0               0
Cells after routing                      186,862         197,919
Cell area after routing (mm2)            3.194           3.310
Utilization of the free core             55.5%           57.5%
Floorplan and scan checks                37 of 37        37 of 37
Decap, squares of logic without          0 of 659        0 of 657
Clock skew, ``clk_core`` (ns)            0.233           0.242
Mean insertion delays apart (ns)         0.111           0.070
SRAM clock leads (ns)                    0.305 to 0.454  0.227 to 0.449
=======================================  ==============  ==============

Run Z has 11,000 more cells than run Y after routing. Most are hold buffers:
with the synthesis buffers gone, paths into the SRAMs' data inputs, whose
clocks are early, are shorter, and the clock tree stage added 3,693 hold
buffers (run Y 2,710) and global routing 1,941 more after its sizing pass
(run Y 893).

The overflow after repair lies in five gcells, one track each, all over the
reserved share with free tracks left (GRT-9010): two horizontal at the west
edge of carrier 2's channel, where only Metal5 crosses the SRAM, and three
vertical inside the channels of carriers 4 and 6.

4 Sign-off
==========

The sign-off command's whole run on run Z's GDS, on six cores with
``--record``, ended SIGNOFF PASS after 61 minutes and wrote ``signoff.csv``
in this folder. From its log and report::

    PASS  slack        42 of 42 items passed, 669 s
    PASS  power        4 of 4 items passed, 2137 s
    PASS  lvs          11 of 11 items passed, 2159 s
    PASS  ir           2 of 2 items passed, 2857 s
    PASS  drc          3 of 3 items passed, 2889 s
    PASS  rtl          7 of 7 items passed, 3229 s
    PASS  routing      6 of 6 items passed, 3587 s
    PASS  mutants      2 of 2 items passed, 3643 s
    SIGNOFF PASS lahr_rad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==========================================
Figure                          Run Z, sign-off (run Y)
==============================  ==========================================
Setup, ``func``                 +0.295 ns slow, +1.724 typical, +2.421
                                fast (+0.258 slow)
Hold, ``func``                  +0.264 ns slow, +0.155 typical, +0.078
                                fast (+0.083 fast)
Recovery, ``func``, slow        +1.971 ns
Setup and hold, ``shift``       +20.324 ns slow; hold +0.080 ns fast
DRC, LVS, router, antennas      0, clean, 0, pass
Static IR                       0.279% VDD, 0.215% VSS at 92.3 mW
                                (0.272% and 0.237% at 92.8 mW)
rtl                             24,672 of 26,235 registers proved, the
                                rest with 0 differences in 64 random runs
Gate simulation                 20 of 20
Mutants                         27 of 30, control 15 of 20 (14)
Storm record latency            13,019 cycles (12,979)
==============================  ==========================================

The worst setup path at sign-off is now an SRAM read: carrier 3's branch 0
``A_DOUT[59]`` to ``capture_data[59]``, whose SRAM clock leads by about
0.25 ns, under the band. The worst hold path ends at an SRAM's data input
(carrier 7, branch 1). ``scripts/check_power.py`` on this run's drop and
currents, scaled to 1.25 times the storm power, gives 0.348% (VDD) and
0.268% (VSS), with at most 28% of a DC current limit (VDD TopMetal1 at a
south supply bar; 22% on the Metal1 rails). ``make equiv`` proved run Z's
routed netlist equal to the synthesized one and that one equal to the RTL.

The stricter antenna deck that the sign-off command's notes give for this
kit, which counts no diode as protection where only a higher metal joins it,
was run with KLayout as a probe on run Z's GDS on four threads: it reported
no marker in any of its 31 rules, in 66 minutes. The sign-off command's own
antenna check passes too.

5 What failed or went unchecked
===============================

* Global routing leaves 5 overflow tracks, all over the reserved share of
  the capacity with free tracks left; detailed routing ends with no
  violation. The aim of no overflow at global routing is not met.
* Four SRAM clocks lead their capture registers by 0.227 to 0.290 ns
  (carrier 2 branch 1, carrier 3 both, carrier 7 branch 0), under the
  band's 0.3 ns, which ``make check-clock`` fails; run Y had all twenty in
  the band. The step one level up the tree is about 0.3 ns, and the buffer
  of their own that runs T4 and T5 tried took it back (section 2).
* The flow's placement figure with ``scan_en`` free is -1.042 ns, on
  scan-enable paths that no mode times at the functional period.
* Cells after routing rose from 186,862 to 197,919, mostly hold buffers.
* Runs Z1 and T2 to T5 were not routed; their working trees were not
  committed, and their changes are described in section 1.
* The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
