.. ==========================================================================
.. closure_62.rst   Runs G1 to G5: the outline at 62%
.. ==========================================================================

=====================================
The outline at 62%, runs G1 to G5
=====================================

1 Runs
======

Releases 1.0 and 1.1 sized the outline at 52% of the free core, because
at 62% (run AD1) the density fill left Metal2 at 33.0% of the die against
the kit's global minimum of 35%. With the denser Metal2 fill
(``runs/fill_metal2.rst``) the outline goes back to the statement's 62%.
Runs G1 to G5 are the layouts at 62%, each made by ``make`` on eight
threads from the floorplan on, with release 1.1's synthesis. G1 and G2
ran the flow of release 1.1 with the new outline, and G3 to G5 also the
timing correlation of ``runs/timing_correlation.rst``.

================  ===============================================================
Run               Change against the run before
================  ===============================================================
G1                outline at 62% for run AI's 3.066 mm2 of cells (7.756 mm2)
G2                outline for 3.13 mm2 of cells (7.854 mm2), spare pitch 185 um
G3                via resistance and corner scaling, ECO setup margin 0.10 ns
G4                south channel mouths 170 um deep in place of 120 um
G5                pair gaps 30 um wide in place of 20 um
================  ===============================================================

2 Cell area and spares, G1 and G2
=================================

Run G1 sized the outline for run AI's cells. Its final cells came out at
3.187 mm2, 4% more, which put them at 64.3% of the free core, outside the
band of 60% to 64% that ``make check-utilization`` holds. That check
failed on G1, as it does on run AI's layout at 51.6%. The growth came
from hold repair: G1's global-route and routed stages inserted 3,417 and
4,600 hold buffers, against 1,165 and 168 in run AI, and the buffer count
rose by 8,799. The spare grid at a pitch of 205 um gave 139 clusters, which
are 1.22% of the instances against the target of 1.5%.

Run G2 sized the outline for 3.13 mm2, between the two runs, and set the
spare pitch to 185 um. Its cells took 61.9% of the free core and its
spares 1.50% (2,656 of 176,971 instances), with every flop within 154 um
of a spare flop.

3 Stage figures
===============

The figures of each run are given below (``func``, setup at the slow
corner, hold at the fast corner). G3's ECO stage reads its extraction with
the capacitance scaled as sign-off scales it, so its figures are lower
than G2's for the same layout quality.

=====  ===========  ===========  ============  ==============  ===========  =================
Run    Placed, ns   Tree, ns     Global route  Overflow edges  Routed, ns   ECO setup / hold
=====  ===========  ===========  ============  ==============  ===========  =================
G1     +0.098       +0.162       +0.275        4               +0.256       +0.256 / +0.105
G2     +0.057       +0.211       +0.351        4               +0.281       +0.281 / +0.122
G3     +0.076       +0.291       +0.318        2               +0.209       +0.159 / +0.129
G4     +0.041       +0.217       +0.217        2               not run      not run
G5     +0.158       +0.347       +0.254        5               not run      not run
=====  ===========  ===========  ============  ==============  ===========  =================

Detailed routing ended with no violation in G1 to G3, and G3's ECO stage
left +0.113 ns of setup with its metal fill bound. G3 passed
``check-floorplan`` (39 of 39), ``check-layout``, ``check-utilization``
(62.1%) and ``check-clock``.

4 Overflow
==========

Every run left a few gcell edges over their adjusted capacity by one track
at global routing, most of them vertical on Metal4. Two
places came back. In G1 to G3 one edge lay 130 to 190 um inside carrier 5's
channel, behind its mouth, where the channel held 49% of its area in cells
in G2 against 30% in run AI at 52%. In G2 to G5 one lay below the 20 um
gap between carrier 2's and carrier 3's pairs, at the foot of the north
row, crossed by carrier 3's port nets. Run G4 deepened the south mouths,
which cleared the first place but opened one beside carrier 4. Run G5 also
widened the pair gaps, and left five edges elsewhere. The overflow is
therefore spread over the densest places of a 62% layout rather than held
by one of them. G3's settings stand, its two edges are listed as
``flow_overflow`` in ``signoff/pending``, and detailed routing clears them
with no violation.

5 Not checked
=============

G4 and G5 stopped at global routing. G1 and G2 were not signed off, and
their GDS steps were not run with the new fill. The sign-off of the 62%
outline is the release run's.
