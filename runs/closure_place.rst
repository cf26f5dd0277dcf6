.. ==========================================================================
.. closure_place.rst   Runs D1 and Q1 to Q3: placed slack and overflow
.. ==========================================================================

==============================================================
Placed slack, overflow, SRAM lead and constant trees, Q1 to Q5
==============================================================

1 Runs
======

Run AE missed two of the flow's bars: the slack before the clock tree was
-4.317 ns at the slow corner in ``func`` against -0.39 ns (5% of the
period), and global routing left one gcell edge over its adjusted
capacity by one track. Runs D1 and Q1 to Q3 found the cause of both and
fixed it. Each started from run AF's synthesis and floorplan, which equal
those of run AE and of commit 718f7d4. Q1 to Q3 ran on eight threads, D1
on four. Run Q4 fixed an SRAM clock lead that the release run of the
placement fix (run AG) found 1 ps outside its band, and run Q5 the slew
misses that the release run of that fix (run AH) found on the SRAMs' mask
pins. The commit messages of 718f7d4, a7b0c88 and 9fdc006 call runs Q1 to
Q4 P1 to P4.

2 Cause, D1
===========

Run AE's worst placed path runs from a register of carrier 4's port
through a 16-bit subtraction to ``port_data[109]``, with 1.4 ns and 1.2 ns
on single gates. Its cells stood at x = 631, 835 and 1,057 um: in carrier
4's channel, in the 20 um gap between carrier 4's and carrier 5's pairs,
and in carrier 5's channel, 420 um apart.

Run D1 repeated run AE's placement stage with the place of every cell
written out before and after legalisation. The legaliser moved logic
cells as follows.

===============================  ==========
Move in legalisation             Cells
===============================  ==========
over 10 um                       1,994
over 20 um                       991
over 50 um                       560
over 100 um                      151
over 200 um                      11
===============================  ==========

Global placement had left carrier 4's subtraction at x = 815 to 872 um,
on the edges of the two SRAMs and in the gap between them, where no row
stands. The legaliser split it: some cells went 210 um west into carrier
4's channel, others 190 um east into carrier 5's. The global-route
overflow of run AE lay in carrier 5's channel, with carrier 4's nets among
those crossing it.

The largest moves were spares. A spare cluster's site was searched up to
half a pitch from its grid point and tested at its first cell only, so
clusters stood up to 60 um outside the die (x = 2,602 to 2,654 um on a die
2,595.36 um wide) and in the pocket blockage beside carrier 7, and the
legaliser moved them by up to 479 um. Decap cells followed them, since
decap goes to each 100 um square that holds logic.

repair_design, which ran before legalisation, sizes for slew, capacitance
and fanout only. The placed paths therefore carried the legaliser's moves
unrepaired until the tree stage.

3 Trials
========

Run Q1 repaired setup (``repair_timing``, 0.15 ns margin) before
legalisation. The repair reached +0.157 ns on the global placement, and
legalisation then took it to -0.702 ns, so the repair belongs after it.

Runs Q2 and Q3 both legalise, repair setup on the legal placement and
legalise again, and test each spare cluster's whole box against the core,
the SRAMs with their halo, the keep-out and every placement blockage. Q2
also ends global placement at 5% density overflow, where Q3 keeps the
default of 10%.

=====================  =================  =================  ================
Stage                  Q1                 Q2                 Q3
=====================  =================  =================  ================
Placement, setup       -0.702             +0.157             +0.155
Clock tree, setup      +0.379             +0.378             +0.351
Clock tree, hold       +0.106 / -         +0.152 / +0.099    +0.161 / +0.018
Global route, setup    +0.069             +0.430             -0.171
Global route, hold     +0.183 / -         +0.156 / +0.067    +0.206 / +0.076
Overflow               1                  0                  0
Cell area, mm2                            2.969 (grt)        2.967 (grt)
Legaliser, largest                        262.5 um           252.4 um
=====================  =================  =================  ================

Setup is at the slow corner, hold at the slow and fast corners, all in
``func``, in ns. Q1's fast-corner figures were not kept, since its build
folder was used again for Q2. Q2's legaliser moved cells by 2.5 um on average (Q3
2.7 um, run D1 3.4 um). Both Q2 and Q3 have 164 spare clusters.

Q2 went on to detailed routing and the ECO stage: setup +0.236 ns, hold
+0.100 ns at the fast corner, ``shift`` setup +20.5 ns, no router
violation, 175,337 cells and 2.970 mm2 of cell area against run AE's
179,503 and 3.031 mm2. The ECO stage added one buffer and resized two
cells. ``make check-floorplan`` passed 39 of 39 on its placement.

4 Result
========

Q2's settings are the flow's (commit 718f7d4), and the rows
``flow_placed_slack`` and ``flow_overflow`` are removed from
``signoff/pending`` (commit a7b0c88).

5 SRAM clock trim, Q4
=====================

The release run of commit a7b0c88 (run AG, ``runs/release_ai.rst``)
rebuilt Q2's layout byte for byte (its routed DEF equals Q2's) and failed
``make check-clock``: the first list bank's clock led its capture
registers by 0.501 ns, against the band of 0.3 to 0.5 ns. The clock tree
stage had already reported the same lead, and five SRAMs came out between
0.493 and 0.501 ns. The tree builder aims at 0.4 ns and meets it to within
about 0.1 ns.

The clock tree stage now puts one buffer (the tree's smallest) in front of
the clock pin of each SRAM whose lead lies within 0.02 ns of the band's
top, and measures again (commit 9fdc006). Run Q4 ran the stages from the
tree on run AG's placement, on eight threads:

=====================================  ==================================
Figure                                 Q4
=====================================  ==================================
SRAMs trimmed                          5, from 0.493 to 0.501 ns
Their leads after the trim             0.393 to 0.400 ns
Leads, routed layout (check-clock)     0.335 to 0.476 ns, mean 0.422 ns
Global routing                         +0.333 ns, no overflow
ECO stage                              +0.215 ns setup, +0.100 ns hold
Cells, cell area                       175,386, 2.970 mm2
=====================================  ==================================

``make check-clock``, ``check-layout`` and ``flow-check`` passed on Q4.
Nothing shortens a lead, so a lead near the band's bottom (the lowest is
0.335 ns) is only reported.

6 Constant trees, Q5
====================

Run AH, the release run of commit 9fdc006, failed the sign-off electrical
check on four SRAM mask pins, in both modes at the slow corner::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst
      g_carrier[6].u_port.u_sram_branch1.u_macro/A_BM[5] 0.6297 ns (at most 0.5952)

Those pins hang on an inverter at the end of a tree of 5,254 buffers and
inverters that timing-driven placement had built on one tie-high net of
synthesis (``_243528_``), which reaches the mask pins of every SRAM. The
flow's timing propagates the constant through the tree and reads 7 ps of
slew at that pin, so the ECO stage's repair saw nothing. The sign-off
times the tree's cells as switching. Run AE had the same tree.

The placement stage now takes such trees out after timing-driven
placement: every load gets a tie cell of its own polarity beside its pin,
repair_design shares them among neighbours (17,639 taken out), and the
flow's tie sharing groups the rest (commit 92f948f). Run Q5 ran the
stages from the floorplan on eight threads:

==========================  =================  =================
Figure                      Run AH             Q5
==========================  =================  =================
Placement, setup            +0.157             +0.156
Clock tree, setup           +0.309             +0.409
Global routing, setup       +0.333             +0.360
Global routing, overflow    0                  0
ECO stage, setup            +0.215             +0.230
ECO stage, hold (fast)      +0.100             +0.100
Cells                       175,386            171,959
Cell area, mm2              2.970              2.943
==========================  =================  =================

In Q5's routed layout no tie net drives a buffer or an inverter other than
those of the spare clusters, whose inputs are tied by design.
``make check-clock`` (leads 0.336 to 0.477 ns), ``check-layout``
(51.6% of the free core), ``flow-check`` and ``check-floorplan`` passed.
The sign-off's electrical check on this layout is part of run AI
(``runs/release_ai.rst``).

7 Not checked
=============

The 5% overflow target was tried at one value only, and Q3 shows that
the repair after legalisation alone closes the placed slack and the
overflow but not the setup at global routing. Why the timing-driven
global placement leaves a port's logic on the far edge of its own SRAM is
not explained; the legaliser's moves are reduced, not removed (the largest
is still 262 um). D1 ran on four threads and its figures are not those of
run AE's eight, though its placed slack was the same, -4.317 ns.
