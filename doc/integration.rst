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
3,383.10 um (8.81 mm2) and its core 2,585.28 by 3,360.42 um, with a keep-out
in the south-east corner for the chip's process monitor.  Its ports and
registers are specified in the Lahr-RAD interface.  The figures in these
notes come from layout run AB and its sign-off run AC.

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

``clk_reg`` is divided from ``clk_core`` outside the block.  The chip must
deliver it with its rising edges aligned at the port to every second
``clk_core`` rising edge, because the block times the transfers between its
two domains as synchronous paths with no synchroniser.  In ``shift`` the
chip's test controller drives both clocks.

The port budgets are counted from the mean clock arrival at the block's
port registers, against which the chip balances its own registers on the
block's interfaces.  Those arrivals in run AC are given below.

=================  ======================  ======================
Corner             ``clk_core`` (ns)       ``clk_reg`` (ns)
=================  ======================  ======================
slow, 1.08 V       2.802                   3.138
typical, 1.20 V    1.778                   1.951
fast, 1.32 V       1.208                   1.319
=================  ======================  ======================

Over all registers of each domain the two trees have the same mean
insertion delay (``make check-clock``, run AB).  The port registers of
``clk_reg`` sit 0.34 ns later than those of ``clk_core`` at the slow corner.

3 Resets
========

``rst_core_n`` resets the core domain and ``rst_reg_n`` the register domain
and the AXI4-Lite slave.  Both are active low and asynchronous at the ports,
and each passes a two-stage synchroniser inside the block.  The minimum
lengths are given below.  Both clocks must run while either reset is low,
and a reset of one domain alone leaves the other running.

==============  ====================================  =========================
Port            Minimum length                        Domain
==============  ====================================  =========================
``rst_core_n``  8 ``clk_core`` cycles (61.7 ns)       core, record stream
``rst_reg_n``   8 ``clk_reg`` cycles (123.5 ns)       registers, AXI4-Lite
==============  ====================================  =========================

The AXI4-Lite interconnect port that faces the block must be reset with
``rst_reg_n``, so that a transfer cut by the reset is dropped on both sides.
The record receiver must be reset with ``rst_core_n``.  A core reset cuts a
record in progress, and ``m_axis_tvalid`` then falls without a ``tlast`` after
0 to 7 of the record's beats.  Beat 0 of each record holds its length (8) in
bits 63:60 and a sequence number in bits 59:44, which restarts at 0 after a
core reset, so any receiver can drop a cut record and count lost ones.  The
channelizer needs no reset partner, because the block drops each carrier's
samples after a core reset until the next ``tlast`` on each branch.

While only the core is in reset, register reads of core-side registers
return ``SLVERR`` with data 0.  An access offered in the first cycle after
either reset ends waits for its ready and is then served normally.

4 Pins
======

The pins of run AB are listed below by edge, with their layers and the
span of their centres.  This table, the chain table of section 5 and the
tap table of section 6 are written by ``scripts/pin_table.py`` from run AB's
routed DEF and scan chain report and run AC's IR results.  Positions are in um from the die's south-west
corner, along x on the north and south edges and along y on the west and
east edges.  The buses of the north edge alternate between Metal2 and
Metal4 bit by bit.

=====  ===================  ==============  =========  ==================
Edge   Pins                 Layer           Direction  Position (um)
=====  ===================  ==============  =========  ==================
north  VDD (3 taps)         TopMetal1       inout      216.25 to 1954.08
north  scan_in[15:0]        Metal2, Metal4  input      525.60 to 2274.72
north  scan_out[15:0]       Metal2, Metal4  output     577.44 to 2292.00
north  VSS (3 taps)         TopMetal1       inout      651.36 to 2389.19
north  clk_core             Metal4          input      1399.20
north  scan_en              Metal2          input      1399.20
north  s_axil_wdata[31:0]   Metal2, Metal4  input      1400.16 to 1508.64
north  s_axil_wstrb[3:0]    Metal2, Metal4  input      1400.16 to 1449.12
north  s_axil_araddr[11:0]  Metal2, Metal4  input      1411.68 to 1510.56
north  s_axil_rdata[31:0]   Metal2, Metal4  output     1413.60 to 1517.28
north  s_axil_arvalid       Metal2          input      1418.40
north  s_axil_arready       Metal2          output     1419.36
north  s_axil_rready        Metal4          input      1426.08
north  s_axil_rresp[1:0]    Metal2          output     1427.04 to 1474.08
north  s_axil_rvalid        Metal2          output     1428.96
north  irq                  Metal2          output     1459.68
north  s_axil_wvalid        Metal2          input      1467.36
north  clk_reg              Metal2          input      1470.24
north  s_axil_wready        Metal4          output     1470.24
north  s_axil_bresp[1:0]    Metal2          output     1475.04 to 1485.60
north  s_axil_bready        Metal2          input      1478.88
north  s_axil_bvalid        Metal2          output     1480.80
north  s_axil_awvalid       Metal4          input      1488.48
north  s_axil_awready       Metal2          output     1489.44
north  s_axil_awaddr[11:0]  Metal2, Metal4  input      1495.20 to 1509.60
north  test_mode            Metal2          input      1517.28
north  rst_core_n           Metal4          input      1518.24
north  rst_reg_n            Metal2          input      1518.24
west   s_axis_tdata[31:0]   Metal3          input      1921.50 to 2132.34
west   s_axis_tdest[3:0]    Metal3          input      2128.98 to 2134.02
west   s_axis_tvalid        Metal3          input      2134.86
west   s_axis_tready        Metal3          output     2135.70
west   s_axis_tlast         Metal3          input      2136.54
east   m_axis_tdata[63:0]   Metal3          output     1799.70 to 1879.50
east   m_axis_tvalid        Metal3          output     1864.38
east   m_axis_tready        Metal3          input      1866.06
east   m_axis_tlast         Metal3          output     1871.10
south  VSS (2 taps)         TopMetal1       inout      325.68 to 1628.40
south  VDD (2 taps)         TopMetal1       inout      977.04 to 2279.76
=====  ===================  ==============  =========  ==================

The port budgets are 2.9 ns for the samples, 3.9 ns for the records and
7.7 ns for the AXI4-Lite port and ``irq``, each way.  In ``shift`` every port
is timed at 12 ns of the 40 ns period.  The chip must meet its side of each
budget.

5 Test
======

The block has two modes.  In ``func`` the chip holds ``test_mode`` and
``scan_en`` low.  In ``shift`` the test controller drives both clocks at
25 MHz and holds both high.  ``test_mode`` bypasses the reset
synchronisers, so the resets act straight from their ports.  ``scan_en``
shifts the chains, enables every clock gate through its test input and
holds the SRAMs disabled.  Capture cycles run with ``scan_en`` low and
exercise the functional clock gate enables.

Every one of the 26,235 registers is on one of 16 scan chains, chain ``n``
from ``scan_in[n]`` to ``scan_out[n]``, each within one clock domain.  The
chains of run AB are listed below, with the x position of their pins on the
north edge.

=====  ========  =====  =========  =========  ==========
Chain  Clock     Flops  Wire (um)  scan_in x  scan_out x
=====  ========  =====  =========  =========  ==========
0      clk_core  1,741  39,853     526.56     578.40
1      clk_core  1,742  56,263     526.56     577.44
2      clk_core  1,743  48,018     525.60     581.28
3      clk_core  1,742  37,142     525.60     580.32
4      clk_core  1,742  52,803     1068.96    1092.00
5      clk_core  1,742  52,396     1068.96    1093.92
6      clk_core  1,742  42,827     1068.00    1094.88
7      clk_reg   105    5,305      1068.00    1095.84
8      clk_core  1,741  45,059     1730.40    1768.80
9      clk_core  1,742  41,597     1730.40    1767.84
10     clk_core  1,742  63,007     1731.36    1764.96
11     clk_core  1,742  59,968     1731.36    1766.88
12     clk_core  1,742  85,665     2274.72    2289.12
13     clk_core  1,743  81,227     2274.72    2290.08
14     clk_core  1,742  52,998     2273.76    2291.04
15     clk_core  1,742  46,509     2273.76    2292.00
=====  ========  =====  =========  =========  ==========

Each ``scan_out`` bit is low while its domain is in reset.  The SRAMs'
built-in test inputs are tied inactive inside the block, so the chip's
memory test cannot reach them.

6 Supply
========

The supply nets are ``VDD`` and ``VSS``.  Each enters at five TopMetal1
taps, 30 um wide and 12 um deep, three on the north edge and two on the
south edge west of the keep-out, and these are the block's only supply pins.
Inside the block the grid is a mesh of Metal5 straps running east to west
and TopMetal1 straps running north to south.  The current of each tap at
the storm power (91.3 mW at the typical corner, run AC) is listed below.

===  =====  =======  ============
Net  Edge   x (um)   Current (mA)
===  =====  =======  ============
VDD  north  216.25   12.80
VDD  north  1086.47  18.63
VDD  north  1954.08  13.02
VDD  south  977.04   18.96
VDD  south  2279.76  12.60
VDD  all             76.02
VSS  north  651.36   17.44
VSS  north  1518.97  14.37
VSS  north  2389.19  12.63
VSS  south  325.68   14.13
VSS  south  1628.40  17.44
VSS  all             76.02
===  =====  =======  ============

The drops of the block and of the chip grid up to the taps add, so the
chip's IR limit of 2% per rail is shared between the two.  The block holds
1.6% and the chip grid has 0.4% up to the taps.  Run AC measured the block
at 0.425% (VDD) and 0.317% (VSS) at the storm power with ideal supplies at
the taps, and ``make check-power`` gives 0.531% and 0.397% at 1.25 times that
power.  Note that the block's sign-off limit of 1.6% is applied at the storm
power, which is 2% at 1.25 times the storm power.  The block stays inside a
1.6% share at 1.25 times the storm power only while its drop at the storm
power is below 1.28%, which run AC meets.

7 Keep-out and halos
====================

The south-east corner of 300 by 300 um is kept free for the chip's process
monitor.  The block places no cells there and draws no Metal1 to Metal5
there, its grid included.  Inside the block every SRAM has a halo of 10 um
that holds no cells.  The LEF abstract obstructs the whole outline on
Metal1 to TopMetal1, the keep-out corner included, so the chip's flow must
open the corner before it places the monitor or routes to it.  TopMetal2
is free over the whole block.

8 Views and timing model
========================

The block is handed over as the views listed below, all from run AB's routed
database.

==========  ========================================================================
View        Content
==========  ========================================================================
GDS         final layout after fill, merged with the SRAM layouts
LEF         abstract with the outline, pins, supply taps and obstructions
Liberty     timing model of the ports, one file per corner (slow and fast)
Netlist     final Verilog netlist with spares and decap
SPEF        parasitics extracted from the final layout
SDC         constraints of ``func`` as the layout read them
==========  ========================================================================

The Liberty models ``lahr_rad_slow`` (1.08 V, 125 C) and ``lahr_rad_fast``
(1.32 V, -40 C) time every port against the clock pin of its domain.  Their
arcs include the block's clock tree, so the chip times the block with its
clocks at the block's pins and adds no latency for it.  The slow model
serves setup and the fast model hold, and there is no typical model.  The
models were written with the extracted parasitics of run AB, and the chip
must use the models of the same run as the LEF and GDS.  The LEF abstract
gives the outline, the pins and the obstructions for floorplanning and
routing at the chip level.
