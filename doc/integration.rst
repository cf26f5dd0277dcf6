.. ===========================================================================
.. integration.rst   Notes for integrating the Lahr-RAD block
.. ===========================================================================

=============================
Lahr-RAD integration notes
=============================

1 Block
=======

Lahr-RAD is one flat hard block, ``lahr_rad``, in IHP SG13G2.  It takes 16
sample streams from the channelizer on its west edge, sends burst records to
the layer-2 processor from its east edge, and has its registers, clocks,
resets and test ports on its north edge.  Its die is 2,605.44 by
3,383.10 um (8.81 mm2) and its core 2,585.28 by 3,360.42 um (run AA), larger
than the plan's estimate of about 2,150 by 2,790 um, with a keep-out in the
south-east corner for the chip's process monitor.  Its ports and registers are
specified in the Lahr-RAD interface.

2 Clocks
========

The block needs two clocks on separate ports, listed below.

==============  ==========  ==========  ===========================================
Port            Frequency   In shift    Source
==============  ==========  ==========  ===========================================
``clk_core``    129.6 MHz   25 MHz      chip clock generator
``clk_reg``     64.8 MHz    25 MHz      chip clock generator, divided from
                                        ``clk_core``
==============  ==========  ==========  ===========================================

``clk_reg`` is divided outside the block.  The chip must deliver it with its
rising edges aligned at the port to every second ``clk_core`` rising edge,
because the block times the transfers between its two domains as synchronous
paths with no synchroniser.  Inside the block both clock trees are balanced to
one mean insertion delay, against which the chip balances its registers on
the block's interfaces.  In run AA the mean insertion delay at the slow corner
is 3.21 ns on both ``clk_core`` and ``clk_reg``
(``scripts/check_clock.tcl``, with parasitics estimated from placement).  In
``shift`` the chip's test controller drives both clocks.

3 Resets
========

``rst_core_n`` resets the core domain and ``rst_reg_n`` the register domain
and the AXI4-Lite slave.  Both are active low and asynchronous at the ports,
and each passes a two-stage synchroniser inside the block.  Each must be held
low for at least 8 cycles of its own clock, and both clocks must run while
either is low.  A reset of one domain alone leaves the other running.

The AXI4-Lite interconnect port that faces the block must be reset with
``rst_reg_n``, so that a transfer cut by the reset is dropped on both sides.
The record receiver must be reset with ``rst_core_n``.  A core reset cuts a
record in progress, and ``m_axis_tvalid`` then falls without a ``tlast`` after
0 to 7 of the record's beats.  A receiver reset with the block drops the
partial record.  Any receiver can check it too, because beat 0 of each record
holds its length (8) in bits 63:60 and a sequence number in bits 59:44, which
restarts at 0 after a core reset.  A packet whose beat count differs from its
length is dropped, and a gap in the sequence numbers counts records lost.  The
channelizer needs no reset partner, because the block drops each carrier's
samples after a core reset until the next ``tlast`` on each branch.

While only the core is in reset, register reads of core-side registers return
``SLVERR`` with data 0.  An access offered in the first cycle after either reset
ends waits for its ready and is then served normally.

4 Pins
======

The pins are placed as listed below.  The exact positions are
given by the LEF.

=======  ===============================================================
Edge     Pins
=======  ===============================================================
West     samples (``s_axis_*``), beside the middle band between the macro
         rows
East     records (``m_axis_*``), north of the keep-out and of carrier 7's
         raised buffers
North    AXI4-Lite, ``irq``, clocks, resets, ``test_mode`` and
         ``scan_en`` in a corridor between carriers 1 and 2, and the
         scan pins at the north ends of the four north channels
South    no signal pins, two supply taps per rail west of the keep-out
=======  ===============================================================

The port budgets are 2.9 ns for the samples, 3.9 ns for the records and
7.7 ns for the AXI4-Lite port and ``irq``, counted from the mean clock arrival
at the block's port registers.  The chip must meet its side of each budget.

5 Supply
========

The supply nets are ``VDD`` and ``VSS``.  Each enters at five TopMetal1 taps,
three on the north edge and two on the south edge west of the keep-out, and
these are the block's only supply pins.  Each tap is 30 um wide and 12 um
deep, at the fractions of the die width that the specification's power grid
section lists.  Inside the block the grid is a mesh
of Metal5 straps running east to west and TopMetal1 straps running north to
south.

The block holds its static IR drop to 2% of the supply at 1.25 times the
collision-storm power, which is 1.6% at the storm power, measured with ideal
supplies at its taps.  Because the chip grid's drop to the taps adds to the
block's, the chip's IR limit must be shared between the two levels.  The chip
grid's share, up to the taps, is what remains after the block's.  In run AA
the storm power is 91.3 mW at the typical corner and the static drop 0.43%
(VDD) and 0.32% (VSS), from the sign-off command's whole run; the current of
each tap is not stated in these notes.

6 Keep-out corner
=================

The south-east corner of 300 by 300 um is kept free for the chip's process
monitor.  The block places no cells there and draws no Metal1 to Metal5 there,
its grid included.  The monitor is reached from outside the block across
the corner's south and east sides.

7 Test
======

The block has two modes.  In ``func`` the chip holds ``test_mode`` and
``scan_en`` low.  In ``shift`` the test controller drives both clocks at
25 MHz and holds ``test_mode`` and ``scan_en`` high, which bypasses the reset
synchronisers, opens the clock gates and holds the SRAMs disabled.  Every flop
is on one of 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``), each
within one clock domain.  The scan ports are timed at 12 ns of the 40 ns
period.  Chain 7 holds the 105 flops of ``clk_reg``, and the other 15 chains
hold 1,741 to 1,743 flops of ``clk_core`` each (run AA).  Each ``scan_out``
bit is low while its domain is in reset.  The SRAMs' built-in test inputs are tied inactive inside the block, so
the chip's memory test cannot reach them.

8 Hand-off views
================

The block is handed over as the views listed below, all from one run of the
flow.

==========  ========================================================================
View        Content
==========  ========================================================================
GDS         final layout after fill, merged with the SRAM layouts
LEF         abstract with the outline, pins, supply taps, keep-out and
            obstructions
Liberty     timing model of the block's ports at the sign-off corners
Netlist     final Verilog netlist with spares and decap
SPEF        parasitics extracted from the final layout
SDC         constraints of ``func`` and ``shift``
==========  ========================================================================

The outline, insertion delay, storm power, IR drop, chain lengths and timing
given here are those of run AA (``runs/layout_lanes6_stacks.rst``).  The
tap currents are not stated, and figures marked as estimates rest on the
plan.
