.. ==========================================================================
.. layout_lanes6_c.rst   Layout to global routing after the peak selector rework
.. ==========================================================================

=========================================
Layout to global routing, 6 lanes, run C
=========================================

1 Run
=====

Run C took the RTL of commit e9d0b9b (6 lanes, the pipelined peak selector)
through synthesis, floorplan, scan replacement and stitching, placement,
clock tree and global routing with the scripts of commit 675ed26, in the
same outline as runs A and B (core 2,526 x 3,285 um).  It was made by the CI
script from a fresh clone.  Timing is at the slow corner in ``func`` with the
locked uncertainty and 5% derates, on placement and global-route parasitics.
No detailed routing has run.

2 Cause and fix
===============

In runs A and B the peak selector's compare tree took about 12.5 ns in one
cycle, synthesis relaxed the whole clock around it, and it set the worst
paths (-2.4 ns after global routing).  The peak selector now finds the
right-hand local maxima while the groups arrive and checks the left windows
in a short scan with a 32-entry insertion sort, so no path holds a wide
compare tree.  Its cells fell from about 29,000 to about 13,700, and the
design from 161,979 to 150,943 cells.

3 Figures
=========

The figures of runs B and C are compared below.

==========================  ==============  ==============
Figure                      Run B           Run C
==========================  ==============  ==============
Synthesized cells           161,979         150,943
WNS at placement (ns)       -3.370          -1.113
WNS after clock tree (ns)   -2.324          -0.023
WNS at global route (ns)    -2.445          -0.147
TNS at global route (ns)    -240.9          -2.139
Hold at slow / fast (ns)    0.046           0.078
Overflow (tracks)           180             644
Cells after global route    201,384         185,959
==========================  ==============  ==============

From the global route log::

    [INFO GRT-9038] Overflow: 644 tracks on 632 gcell edges, 0 edges short of tracks.
    Total          5062746       1565351           30.92%             2 /  4 / 644

3 What failed or went unchecked
===============================

* Setup misses by 0.147 ns (TNS 2.1 ns) after global routing, within the
  5% goal of 0.39 ns but not met.
* Overflow rose to 644 tracks.  The congestion report's first entries lie
  in the strip between the south macro row and the south edge (x 1,050 to
  1,220 um, y 29 to 50 um); the cause has not been analysed.
* The die is 8.42 mm2, over the 7 mm2 limit (section 2 of the run A and B
  record).
* Static IR, detailed routing, antennas, fill, DRC and LVS have not run on
  this layout.
