.. ==========================================================================
.. layout_lanes6_channels.rst   Runs O to W, SRAM channels and mouths
.. ==========================================================================

==================================================
SRAM channels and mouths, runs O to W
==================================================

1 Runs
======

Runs O to W start from run N (``runs/layout_lanes6_closing.rst``): the
frozen RTL of commit 4c08c0a, its synthesized netlist, and the scripts of
commit c39922b. They change the floorplan and the decap top-up only, and
redo every stage from the floorplan on eight threads. Runs O to S were
judged at global routing and not routed further; runs T to W were routed
and filled. Figures are at the slow corner in ``func``, with the locked
uncertainty and 5% derates; at global routing on estimated wires, after
detailed routing on the flow's own extraction.

==========  ============================================================
Run         Change from the run before
==========  ============================================================
O           channels and corridor widened from 110 and 120 um to 140 um
P           rows end at the core's east edge; mouths 80 um deep, not 40
Q           south row without its gap between carriers 5 and 6 (dropped)
R           the rest of each channel and the south gap held to 50% by
            partial blockages (stopped at global routing)
S           as P, with the mouths full blockages instead of partial ones
T           as S, with no cells in the south row's gap
U           decap cells locked after global routing
V           a top-up decap cell keeps its centre in its square
W           where it cannot, it stands beside the logic across the edge
==========  ============================================================

Runs O to W were made from a working tree after commit 27f1f96. Commit
3a91c73 holds run W's scripts; run W's floorplan script differed from it
only in one comment.

2 Cause and fix
===============

**Overflow at the mouths.** Run N's 221 overflow tracks were almost all
vertical, on Metal2 and Metal4, inside the north channels 15 to 115 um
from their mouths and at the corridor's edges. Each 512x64 SRAM has 348
signal pins spread evenly along its 784 um pin edge, and the channel
carries both SRAMs' routes to the band. Widening the channels and the
corridor to 140 um (run O) halved the overflow before repair, to 96
tracks.

**West pocket.** With the rows centred, widening left a pocket of about
170 um west of carriers 0 and 4, which reaches the band only through the
48 um gap between a candidate list SRAM and the row. Run O overflowed
there and at carrier 0's mouth, and the largest named group of nets there
was the peak selector's entries. From run P both rows end at the core's
east edge, and the pocket is 330 um wide.

**Partial blockages.** The mouths had a partial blockage of 30%. Counted
in 50 um slices from the mouth, the placed channels of runs N and P held
next to no cells in the mouth, and 67 to 89% in the slice just behind it,
where the routes gather, while the far ends of most channels held under
25%. Run R gave the
rest of each channel a partial blockage of 50%, and the channels came out
of placement empty (more than 17,000 overflow tracks at the first global
route, which was stopped). So this flow takes a partial blockage as a full
one at placement, and the cells it would have held pile up beside it. From run S the mouths are full
blockages, and the slice behind the mouth holds 45 to 78%.

**South gap.** In run S the gap between carriers 5 and 6 in the south row,
which has no pins, held 0.046 mm2 of cells, a third of them carrier 6's
port, whose routes to its channel cross its west SRAM on Metal5, the only
layer over an SRAM. Global routing finds only 1 to 6 tracks in the gcells
at the SRAM's edges there, and 24 of the 46 overflow tracks in run S's
congestion report lay in them. Closing the gap (run Q) raised the
overflow to 142, most of it in the south channels behind their mouths;
holding the gap free of cells (run T) brought it to 12.

**Decap after repair.** Repair on extracted wires after detailed routing
took out 111 decap cells of run T where it placed hold buffers, seven of
them the only decap cell of their square, and four squares of logic were
left without decap. From run U the decap cells are locked once global
routing is done. A top-up cell stands on a logic cell's site; in run U one
stood across its square's edge. Run V keeps its centre in the square, and
three squares then had no room, since their only logic lies within a
micrometre of the halo of carrier 1's east SRAM. Run W puts the cell
beside that logic across the edge.

3 Figures
=========

==============================  =======  =======  =======  =======  =======  =======
Figure                          Run N    Run O    Run P    Run Q    Run S    Run T
==============================  =======  =======  =======  =======  =======  =======
Overflow, first global route    199      96       54       127      50       14
Overflow after repair           221      94       68       142      52       12
WNS at global route (ns)        +0.261   +0.085   +0.202   +0.161   +0.272   +0.346
Hold at global route, fast      +0.085   +0.083   +0.080   +0.068   +0.064   +0.073
Cells at global route           189,728  188,817  188,572  --       189,085  187,868
==============================  =======  =======  =======  =======  =======  =======

The routed runs T, V and W, against run N:

==============================  ==========  ==========  ==========  ==========
Figure                          Run N       Run T       Run V       Run W
==============================  ==========  ==========  ==========  ==========
Cells after routing             190,094     188,152     188,149     188,155
WNS after clock tree (ns)       +0.277      --          --          +0.271
WNS after routing (ns)          +0.339      +0.329      +0.338      +0.328
Hold after routing, fast (ns)   +0.100      +0.100      +0.101      +0.100
Router violations               0           0           0           0
Squares of logic without decap  0           4           3           1
==============================  ==========  ==========  ==========  ==========

Run W's layout, from ``scripts/check_floorplan.py`` on the placed DEF and
``scripts/check_layout.py`` and ``scripts/check_clock.tcl`` on the routed
DEF: channel widths 140.3 um, corridor 139.9 um; utilization of the band
55.1%, of the corridor 57.7% and of the channels 37.7 to 63.6% (placed);
55.5% of the free core (routed); decap 61.3% of the logic area with the
gap decap; spares 1.67% of the instances, every flop within 180 um of a
spare flop; clock skew 0.202 ns on ``clk_core`` and 0.003 ns on
``clk_reg``, mean insertion delays 0.060 ns apart; SRAM clocks 0.300 to
0.445 ns ahead of their capture registers (mean 0.369 ns).

Run W's 12 overflow tracks after repair lie in 12 gcells, one track each:
three at the edges of carrier 2's west SRAM in the north row, which the
corridor's register logic crosses on Metal5; five where the gaps between
back-to-back pairs meet the band; two at the corners of the mouths of
carriers 1 and 6; and two inside carrier 1's channel beside its west
SRAM's pin edge.

4 Sign-off
==========

The sign-off command's whole run on run N's GDS, started again with six
cores (``-j 6``) and nothing else of weight beside it but layout trials,
ended SIGNOFF PASS after 78 minutes, with the same slack and power as its
two ``--only`` parts (``runs/layout_lanes6_closing.rst``, section 4). Its
earlier whole runs had used the command's default core count and were
stopped by the out-of-memory killer; with six cores at most about 43 of
the machine's 48 GB were in use, trials included.

The whole run on run W's GDS also ended SIGNOFF PASS, in 83 minutes on
six cores, and wrote ``signoff.csv`` in this folder (``--record``). From its
log and report::

    PASS  slack        42 of 42 items passed, 923 s
    PASS  lvs          11 of 11 items passed, 2482 s
    PASS  ir           2 of 2 items passed, 3362 s
    PASS  drc          3 of 3 items passed, 3794 s
    PASS  rtl          7 of 7 items passed, 3977 s
    PASS  mutants      2 of 2 items passed, 4411 s
    PASS  routing      6 of 6 items passed, 4965 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS lahr_rad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==========================================
Figure                          Run W, sign-off
==============================  ==========================================
Setup, ``func``                 +0.328 ns slow, +1.770 typical, +2.445 fast
Hold, ``func``                  +0.243 ns slow, +0.128 typical, +0.055 fast
Setup and hold, ``shift``       +20.622 ns slow; hold +0.055 ns fast
DRC, LVS, router, antennas      0, clean, 0, pass
Static IR                       0.318% VDD, 0.220% VSS at 91.4 mW
rtl                             23,934 of 25,527 registers proved, the
                                rest with 0 differences in 64 random runs
Gate simulation                 20 of 20
Mutants                         27 of 30, control 14 of 20
Storm record latency            12,979 cycles
==============================  ==========================================

``scripts/check_power.py`` on this run's drop and currents, scaled to 1.25
times the storm power, gives 0.398% (VDD) and 0.275% (VSS), with at most
33% of a DC current limit (VDD Metal1 rails).

5 What failed or went unchecked
===============================

* Global routing still leaves 12 overflow tracks, all over the reserved
  share of the capacity with free tracks left (GRT-9010); detailed routing
  ends with no violation. The aim of no overflow at global routing is not
  met.
* One 100 um square of logic (x 1,310 to 1,410 um, y 2,811 to 2,911 um)
  holds no decap cell by its centre: its only cell, an inverter that
  timing repair after the clock tree added, has its centre 0.3 um inside
  the square beside the halo of carrier 1's east SRAM, and the top-up
  decap cell that took its site stands across the square's edge.
* One SRAM clock (carrier 0, branch 1) leads its capture registers by a
  fraction of a picosecond under 0.3 ns, the lower end of the band of
  ``scripts/check_clock.tcl``.
* Runs O to S were not routed, and run Q's cell count and TNS and run R's
  figures after repair were not kept. Run U's cell area was not kept.
* The die is still 8.81 mm2 against 7 mm2: the outline was not changed.
* The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
