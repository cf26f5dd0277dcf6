.. ==========================================================================
.. layout_outline.rst   Runs F1 to F5: outline sized from the cell area
.. ==========================================================================

==========================================
Outline sized from the cell area, F1 to F5
==========================================

1 Runs
======

Each run starts from run AB's synthesized netlist (151,578 cells, the RTL
of commit 836bd02) and goes from the floorplan on, with four layout
threads, each into a build folder of its own.  The outline follows
``CELL_AREA`` in the layout settings (Lahr-RAD units and interfaces,
section 10).  Runs F1, F3, F4 and F5 are sized for run AB's final cells,
3.429 mm2, and run F2 for a die of 7 mm2.  Run F3, the best, was carried
through detailed routing.

==========  ================================================================
Run         Change
==========  ================================================================
F1          outline from ``CELL_AREA`` = 3.429 mm2 at 62% and 1.3:1, rows,
            channels, mouths and grid as in run AB (commit 5c69927)
F2          as F1 with ``CELL_AREA`` = 2.600 mm2, a die of 6.990 mm2;
            judged at placement
F3          as F1, with the channel mouths free of cells 120 um into the
            channel instead of 80 um (commit 11b4432)
F4          as F3, with each buffer port's named cells held in a region over
            its pair and 200 um of band; judged at placement, not committed
F5          as F3, with each port's region holding its unnamed gates too,
            found by their connections, and sized at 62%; not committed
==========  ================================================================

2 Causes and fixes
==================

**Outline.** Run AB's die of 8.81 mm2 was fixed by hand for an early cell
estimate and left its free core at 57.1%.  Sized from run AB's cells at 62%,
the core becomes 2,513.76 x 3,269.70 um and the die 8.343 mm2.  The rows,
channels and corridor keep their widths, so the band between the rows
shrinks from 1,791 to 1,701 um and the rows' west end from 314 to 242 um.
Run F1 placed at 61.9% of the free core, with the band at 60.4% and the
channels at 49.7 to 64.9% of their rows (run AB 56.0% and 43.4 to 58.1%).

**Overflow behind the mouths.** Run F1 ended global routing with an
overflow of 5, all on Metal4 vertical, in five gcells of channels 1, 4 and
6, each 15 to 40 um inside the channel behind the edge of its mouth
blockage, where the channel's nets gather and the fullest channels (64.9,
62.8 and 60.8%) held their cells right up to the blockage.  The worst setup
path at global routing (+0.006 ns) ran inside channel 6, from a capture
register to the subtract result.  From the router's final report::

    Metal4         1265156        491453           38.85%             0 /  1 /  5
    Tightest area (993.6, 2592.0) (1022.4, 2620.8) um: 121% of what detailed routing can fill

Run F3 keeps the mouths free of cells 120 um into each channel and still
80 um into the band, where no overflow lay.  Four of the five gcells
cleared and setup at global routing came back to +0.294 ns::

    Metal4         1265156        502204           39.70%             0 /  1 /  1

**Port cells in the neighbour's channel.** The one gcell left in run F3
(1036.8, 626.4) lies in channel 5, 42 um behind its mouth, and its nets
include carrier 4's read data.  The placer had put some of carrier 4's
combinational port cells in carrier 5's channel (for example a reduction
gate at 996, 401 um), and the same cells made the placed ``clk_core`` path
from the scheduler's copied ``SHIFT`` of carrier 4 to the port's read
register read -2.230 ns.  The clock tree stage's repair brought it back to
+0.290 ns, but the placed figure misses the flow's bar of -0.39 ns.

**Port regions.** Run F4 held each port's named cells (784 a carrier, its
registers) in a region over its pair and 200 um of band.  The placer treats
such a region as exclusive: the rest of the design lost that room and the
port's unnamed combinational cells were kept out of it::

    Region name: top-level.      Utilization: 69.427 %
    Region name: port_region_0.  Utilization: 29.443 %

Placement read -3.400 ns for ``clk_core`` in ``func``, and the run was
stopped after placement.

Run F5 put into each port's region the unnamed gates that share a net of
at most 16 pins with that port and with no other (four rounds, about 3,400
cells and 74,000 um2 a port), and made the band part of the region as
deep as the port needs at 62% (151 to 157 um).  The placer then read 60.8%
for the rest of the design and 50% in the regions, but placement read
-1.940 ns (an ingest path to ``s_axis_tready``) and global routing
collapsed: demand rose from 28% to 47.5% of the routing resources, the
overflow was 59,993 with 24.3% of the die above capacity, worst over
carrier 7's west SRAM, and setup read -12.1 ns.  The cause was not traced
further.  Port regions are not kept, and the port cells' placement is left
to the placer as in run AB.

**7 mm2.** At ``CELL_AREA`` = 2.600 mm2 the core is 2,300.16 x 2,989.98 um
and run AB's cells fill 81.7% of the free core.  The placer raised its
target density from 0.66 to 0.81 (utilization 80.4%), every region is
above the 70% limit (band 83.1%, corridor 76.9%, channels 72.8 to 85.3%),
and the placed ``clk_core`` slack in ``func`` is -1.630 ns.  What limits the
7 mm2 outline is the cell area: at 62% it holds 2.600 mm2 of final cells,
24% less than run AB's.

3 Figures
=========

The figures are the flow's, at slow in ``func`` (``scan_en`` free for
setup and hold, held low for the ``clk_core`` row), and from
``scripts/check_floorplan.py`` on the placed DEF.  Run AB's are from its
record.

==================================  ==========  ==========  ==========  ==========  ==========
Figure                              AB          F1          F2          F3          F4          F5
==================================  ==========  ==========  ==========  ==========  ==========  ==========
Die (mm2)                           8.814       8.343       6.990       8.343       8.343       8.343
Core (um)                           2,585.28 x  2,513.76 x  2,300.16 x  2,513.76 x  2,513.76 x  2,513.76 x
                                    3,360.42    3,269.70    2,989.98    3,269.70    3,269.70    3,269.70
Run AB's cells in the free core     57.1%       61.9%       81.7%       61.9%       61.9%       61.9%
Band, placed                        56.0%       60.4%       83.1%       60.9%
Channels, placed                    43.4-58.1%  49.7-64.9%  72.8-85.3%  47.1-63.9%
Placement, ``clk_core`` (ns)        -0.240      -0.220      -1.630      -2.230      -3.400      -1.940
After the clock tree (ns)           +0.239      +0.220                  +0.290                  -0.550
Global routing, setup (ns)          +0.304      +0.006                  +0.294                  -12.124
Global routing, hold fast (ns)      +0.071      +0.080                  +0.073                  -0.689
Overflow after repair               0           5                       1                       59,993
Cells at global routing             192,931     188,392                 191,461                 200,812
Floorplan check                     37 of 37    39 of 39    28 of 39    39 of 39
==================================  ==========  ==========  ==========  ==========  ==========  ==========

Run F3 was routed by ``make route`` on four threads from commit 11b4432.
Its routed figures against run AB's, with ``make check-layout`` and
``make check-clock`` on its routed DEF, are given below.

=======================================  ==============  ==============
Figure                                   Run AB          Run F3
=======================================  ==============  ==============
Setup after routing, slow (ns)           +0.288          +0.209
Hold after routing, fast (ns)            +0.100          +0.100
Router violations                        0               0
Cells after routing                      193,232         191,722
Utilization of the free core             57.1%           61.5%
Decap, squares of logic without          0 of 659        0 of 631
Spares, share and farthest flop          1.60%, 190 um   1.49%, 168 um
Clock skew, ``clk_core`` (ns)            0.237           0.256
SRAM clock leads (ns)                    0.318 to 0.414  0.299 to 0.438
SRAMs outside the lead band              0               1
=======================================  ==============  ==============

``make check-layout`` passed on run F3.  ``make check-clock`` failed on one
SRAM clock (carrier 5, branch 1) that leads its registers by 0.299 ns,
1 ps short of the band of 0.3 to 0.5 ns::

    FAIL   SRAM clocks early of their registers     0.299 to 0.438 ns, mean 0.362 (0.3 to 0.5), 1 outside

4 What failed or went unchecked
===============================

No run of the sized outline ended global routing without overflow, which
the flow requires before detailed routing: run F3 was routed with one
overflow gcell, and detailed routing ended with no violation.  Run F3's
placed ``clk_core`` slack misses the bar of -0.39 ns, and one of its SRAM
clocks misses the lead band by 1 ps.  Run F3 is therefore not better than
run AB by the flow's own bars, and its picture does not replace run AB's.
A landscape outline was weighed on paper only (Lahr-RAD units and
interfaces, section 10.2).  Static IR on the smaller grid and the sign-off
command's checks were not run on any of these runs.  ``make equiv``, the
scan and four-state simulations and the GDS were not made for run F3.
Runs F2 and F4 went no further than placement, and the scripts of runs F4
and F5 are not committed.
