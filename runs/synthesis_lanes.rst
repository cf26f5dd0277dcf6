.. ==========================================================================
.. synthesis_lanes.rst   First full synthesis at 6 and 10 lanes
.. ==========================================================================

==============================
Synthesis of the full RTL
==============================

1 Run
=====

The full RTL, peak selector included, was synthesized with ``tools/synth.tcl``
at the slow corner, once per lane count with the unit hierarchy kept for the
count and once flat at 6 lanes for the layout (``make synth LANES=6``).
Registers keep their names and polarity, so every register of the RTL is
counted.

2 Cells by unit
===============

The standard cells of each unit are given below. The 20 SRAMs are left out of
the counts.

===========================  =========  =========
Unit                         6 lanes    10 lanes
===========================  =========  =========
Buffer ports (8)             24,633     24,673
Correlator lanes             18,862     31,911
Correlator window            12,769     12,834
Peak selector                29,252     29,995
Estimator                    26,900     26,980
Regenerator                  33,283     33,270
Scheduler                    3,091      3,081
Ingest                       4,551      4,553
Registers                    5,937      5,933
Record FIFO and output       1,301      1,314
Reset synchronisers          6          6
Top glue                     3,250      3,274
Total                        163,835    177,824
===========================  =========  =========

A lane costs about 3,260 cells. The flat netlist at 6 lanes has 162,314
cells and 2.518 mm2 of standard cells (24,746 registers). A second flat
synthesis after later changes to the peak selector, the correlator window
and the lanes gave 161,979 cells and 2.514 mm2.

3 Lane count
============

The count nearest 105,000 in the range of 6 to 16 lanes is the one at
6 lanes, which is still 57,000 cells above it and 12,000 above the 150,000
cells that one sign-off level holds on this kit. Fewer lanes save about
3,260 cells each. At 4 lanes the design would still hold about 156,000
cells, and at 2 lanes a carrier's search of 384 compute cycles would put
the 40 searches of a storm subslot alone above the budget of 14,400 cycles.
The gap lies in the units whose estimates were low: the peak selector
(29,000 against 4,000), the buffer ports (24,600 against 9,000) and the correlator
window (12,800 against 6,000). The layout proceeds at 6 lanes.

4 Timing
========

Synthesis misses the core clock by far in the peak selector, so it relaxes
the whole clock and sizes every other path only against what is in reach.
Its estimate with ideal clocks and fan-out wires is given below, and the
messages stand in the tools folder's log excerpts.

=====================================  ====================
Figure                                 6 lanes, flat
=====================================  ====================
Worst slack, ``clk_core``              -4.813 ns
Total negative slack                   -5,479.5 ns
Worst endpoint                         ``u_peak_select.pick_bin[1]``
Worst start point                      ``u_peak_select.leaf_metric_q[0][4]``
=====================================  ====================

The path runs through about 30 levels of the selector's compare tree in one
cycle and needs another pipeline stage in the RTL.

The reset synchroniser's bypass multiplexer is merged into the logic behind
it. The netlist holds a gate fed by both ``rst_core_n`` and the second
synchroniser stage (the consensus term of the multiplexer), so the reset
port reaches the flops' asynchronous resets in ``func`` without passing the
synchroniser, although ``test_mode`` is held at 0. The wrapper needs an
instantiated multiplexer cell behind ``set_dont_touch``, as the clock gate
has.

5 Unchecked
===========

The hierarchical counts come from a separate synthesis with the units kept,
so they differ from the flat netlist by a few hundred cells. No equivalence
check was run on this netlist.
