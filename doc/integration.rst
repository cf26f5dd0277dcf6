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
resets and test ports on its north edge.  Its die is 2,459.04 by
3,194.10 um (7.85 mm2) and its core 2,438.88 by 3,171.42 um, with a keep-out
in the south-east corner for the chip's process monitor.  Its ports and
registers are specified in the Lahr-RAD interface.

The block is released as run AL, which ``make signoff`` built at commit
81ac1eb from empty folders, and every figure in these notes comes from
run AL and the sign-off command's run within it.  The sign-off command
ended with ``SIGNOFF OPEN``, with 27 checks passed and only the outline
goal open, so the block is not signed off.  The die
area stays open at 7.85 mm2 against the specification's 7 mm2, and the
kit's SRAM layouts hold off-grid Metal1 pin shapes that the sign-off does
not judge.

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
deliver each rising edge of ``clk_reg`` at its pin within 0.15 ns, early or
late, of every second rising edge of ``clk_core`` at its pin, at every
corner, because the block times the transfers between its two domains as
synchronous paths with no synchroniser.  A divider built from one flop
delays ``clk_reg`` by its clock-to-output (0.12 to 0.13 ns for
``sg13g2_dfrbp_1`` at the fast corner), so the chip balances the
``clk_core`` branch against it.  The block's constraints add this skew to
the uncertainty of every transfer between the domains, for setup and hold,
in ``func`` and ``shift``.  The timing models hold port arcs only, so the
chip's own timing does not see these transfers and must hold the skew
itself.  In ``shift`` the chip's test controller drives both clocks, within
the same 0.15 ns.

The port budgets are counted from the mean clock arrival at the block's
port registers, against which the chip balances its own registers on the
block's interfaces.  The constraints take as reference the register of
each domain whose clock arrival is nearest that mean.  Its arrivals in run
AL, from the timing of the sign-off run in ``func``, are given below.

=================  ======================  ======================
Corner             ``clk_core`` (ns)       ``clk_reg`` (ns)
=================  ======================  ======================
slow, 1.08 V       3.318                   3.856
typical, 1.20 V    2.104                   2.392
fast, 1.32 V       1.427                   1.620
=================  ======================  ======================

Over all registers of each domain the mean insertion delays of the two
trees differ by 0.131 ns (``make check-clock``, slow corner, parasitics
estimated from placement).  The reference register of ``clk_reg`` sits
0.54 ns later than that of ``clk_core`` at the slow corner.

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
samples after a core reset until the latest beat of each branch has carried
``tlast``.

While only the core is in reset, register reads of core-side registers
return ``SLVERR`` with data 0.  An access offered in the first cycle after
either reset ends waits for its ready and is then served normally.

4 Pins
======

The pins of run AL are listed below by edge, with their layers and the
span of their centres.  This table and the chain table of section 5 are
written by ``scripts/pin_table.py --run AL`` from run AL's DEF after the ECO
stage, which is the DEF of the final GDS, and from its scan chain report.
Positions are in um from the die's south-west corner, along x on the north
and south edges and along y on the west and east edges.  The pins of the
north edge are on Metal2 or Metal4, and the LEF gives the layer of each bit.

=====  ===================  ==============  =========  ==================
Edge   Pins                 Layer           Direction  Position (um)
=====  ===================  ==============  =========  ==================
north  VDD (3 taps)         TopMetal1       inout      204.10 to 1844.28
north  scan_in[15:0]        Metal2, Metal4  input      378.72 to 2127.84
north  scan_out[15:0]       Metal2          output     438.24 to 2167.20
north  VSS (3 taps)         TopMetal1       inout      614.76 to 2254.94
north  clk_core             Metal2          input      1253.28
north  scan_en              Metal4          input      1253.28
north  s_axil_wdata[31:0]   Metal2, Metal4  input      1254.24 to 1370.40
north  s_axil_wstrb[3:0]    Metal2, Metal4  input      1254.24 to 1289.76
north  s_axil_araddr[11:0]  Metal2, Metal4  input      1258.08 to 1372.32
north  s_axil_arvalid       Metal4          input      1260.00
north  s_axil_rready        Metal2          input      1260.00
north  s_axil_arready       Metal4          output     1262.88
north  s_axil_rvalid        Metal2          output     1262.88
north  s_axil_rdata[31:0]   Metal2, Metal4  output     1263.84 to 1359.84
north  s_axil_rresp[1:0]    Metal2, Metal4  output     1279.20 to 1357.92
north  s_axil_wvalid        Metal4          input      1289.76
north  s_axil_wready        Metal2          output     1291.68
north  s_axil_bready        Metal2          input      1296.48
north  s_axil_bvalid        Metal2          output     1297.44
north  s_axil_bresp[1:0]    Metal2          output     1298.40 to 1308.96
north  clk_reg              Metal2          input      1300.32
north  s_axil_awvalid       Metal4          input      1302.24
north  s_axil_awready       Metal2          output     1303.20
north  s_axil_awaddr[11:0]  Metal2, Metal4  input      1310.88 to 1371.36
north  irq                  Metal2          output     1332.00
north  rst_core_n           Metal2          input      1336.80
north  test_mode            Metal2          input      1340.64
north  rst_reg_n            Metal2          input      1345.44
west   s_axis_tdata[31:0]   Metal3          input      1599.78 to 1788.78
west   s_axis_tlast         Metal3          input      1769.46
west   s_axis_tdest[3:0]    Metal3          input      1834.98 to 1853.46
west   s_axis_tvalid        Metal3          input      1855.14
west   s_axis_tready        Metal3          output     1857.66
east   m_axis_tdata[63:0]   Metal3          output     1705.62 to 1784.58
east   m_axis_tvalid        Metal3          output     1771.14
east   m_axis_tready        Metal3          input      1772.82
east   m_axis_tlast         Metal3          output     1775.34
south  VSS (2 taps)         TopMetal1       inout      307.38 to 1536.90
south  VDD (2 taps)         TopMetal1       inout      922.14 to 2151.66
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

Every one of the 23,949 registers is on one of 16 scan chains, chain ``n``
from ``scan_in[n]`` to ``scan_out[n]``, each within one clock domain.  The
chains of run AL are listed below, with the x position of their pins on the
north edge.

=====  ========  =====  =========  =========  ==========
Chain  Clock     Flops  Wire (um)  scan_in x  scan_out x
=====  ========  =====  =========  =========  ==========
0      clk_core  1,590  48,681     379.68     438.24
1      clk_core  1,589  34,283     379.68     441.12
2      clk_core  1,591  41,737     378.72     444.96
3      clk_core  1,589  39,371     378.72     443.04
4      clk_core  1,589  50,940     922.08     986.40
5      clk_core  1,590  40,653     922.08     985.44
6      clk_core  1,589  47,772     921.12     991.20
7      clk_reg   105    3,165      921.12     988.32
8      clk_core  1,589  34,271     1584.48    1608.48
9      clk_core  1,590  46,027     1584.48    1607.52
10     clk_core  1,589  48,131     1585.44    1605.60
11     clk_core  1,591  52,543     1585.44    1606.56
12     clk_core  1,589  81,474     2127.84    2163.36
13     clk_core  1,590  79,921     2127.84    2164.32
14     clk_core  1,589  45,130     2126.88    2166.24
15     clk_core  1,590  53,203     2126.88    2167.20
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
the storm power (92.7 mW at the typical corner) in run AL is listed below.
The table is written by ``scripts/pin_table.py --run AL --ir`` from the IR
results of run AL's sign-off run.

===  =====  =======  ============
Net  Edge   x (um)   Current (mA)
===  =====  =======  ============
VDD  north  204.10   12.22
VDD  north  1025.42  18.79
VDD  north  1844.28  14.15
VDD  south  922.14   18.87
VDD  south  2151.66  13.16
VDD  all             77.19
VSS  north  614.76   14.87
VSS  north  1433.62  13.22
VSS  north  2254.94  13.75
VSS  south  307.38   17.68
VSS  south  1536.90  17.68
VSS  all             77.20
===  =====  =======  ============

The drops of the block and of the chip grid up to the taps add, so the
chip's IR limit of 2% per rail is shared between the two.  The block holds
1.6% and the chip grid has 0.4% up to the taps.  Run AL measured the block
at 0.708% (VDD) and 0.69% (VSS) at the storm power with ideal supplies at
the taps, and ``make check-power`` gives 0.885% and 0.857% at 1.25 times
that power, with at most 36% of a DC current limit (a Metal1 rail of
``VDD``).
Note that the block's sign-off limit of 1.6% is applied at the storm power,
which is 2% at 1.25 times the storm power.  The block stays inside a 1.6%
share at 1.25 times the storm power only while its drop at the storm power
is below 1.28%, which run AL meets.

7 Keep-out and halos
====================

The south-east corner of 300 by 300 um is kept free for the chip's process
monitor.  The block places no cells there and draws no Metal1 to Metal5
there, its grid included.  Inside the block every SRAM has a halo of 10 um
that holds no cells.  The LEF abstract of run AL obstructs Metal1 to Metal5
over the whole outline except that corner (x from 2,159.04 to 2,459.04 um,
y from 0 to 300 um), so the chip can place the monitor there and route to
it on those layers.  TopMetal1 is obstructed over the whole outline, the
corner included, and TopMetal2 is free over the whole block.

8 Views and timing model
========================

The block is handed over as the views listed below, all written from run
AL's layout database after the ECO stage, whose DEF the final GDS was
streamed from.

=============================  ===================================================
View                           Content
=============================  ===================================================
``lahr_rad.gds``               final layout with density fill, merged with the
                               SRAM layouts
``lahr_rad_lvs.v``             final netlist with ``VDD`` and ``VSS`` on every
                               cell, for LVS
``lahr_rad.v``                 the same netlist without supply pins, for
                               simulation
``lahr_rad.lef``               abstract with the outline, 251 signal pins, five
                               TopMetal1 taps per rail and the obstructions of
                               section 7
``lahr_rad_slow.lib``          timing model of ``func`` at 1.08 V and 125 C
``lahr_rad_typical.lib``       timing model of ``func`` at 1.20 V and 25 C
``lahr_rad_fast.lib``          timing model of ``func`` at 1.32 V and -40 C
``lahr_rad_CORNER.spef``       parasitics of the final layout, one file per
                               corner (slow, typical, fast)
``lahr_rad_func.sdc``          constraints of ``func`` as the timer holds them on
                               the routed clock trees
``lahr_rad_shift.sdc``         constraints of ``shift``, in the same form
=============================  ===================================================

Both netlists hold the spares, decap and fillers.  Each SDC names the
reference register of every port budget (``-reference_pin``), whose clock
arrives nearest to its domain's mean arrival.  The three SPEF
files carry one nominal extraction, with its capacitance scaled for each
corner as the sign-off scales it (1.12 at slow, 1.0 at typical, 0.88 at
fast) and its resistance unscaled, because the kit's maximum and minimum
extraction rules do not fit the extractor's wires.  The timing models are
written from the same files.

The Liberty models ``lahr_rad_slow``, ``lahr_rad_typical`` and
``lahr_rad_fast`` time every port against the clock pin of its domain.  Each
holds setup and hold at 91 inputs, clock-to-output arcs at 125 outputs, and
the pulse width, least period and tree insertion delay of ``clk_core`` and
``clk_reg``.  Their arcs include the block's clock tree, so the chip times
the block with its clocks at the block's pins and adds no latency for it.
The setup and hold times at the inputs include the derates of the block's
constraints (0.95 early, 1.05 late).  The clock-to-output arcs include no
derate, so the chip derates them as it derates its own cells.  The slow
model serves setup and the fast model hold.  No model of ``shift`` is
written, and ``shift`` is timed with the netlist, the SPEF and
``lahr_rad_shift.sdc``.  The chip must use the models, LEF and GDS of one
run.

The view check (``make check-views``) holds the abstract to the final DEF
and each model to the routed port paths of the same corner, written in a
session of its own.  On run AL no arc of the 432 of each corner differs by
more than 5% or 20 ps, and the worst differs by 1.2% (``s_axis_tdest[1]``,
setup at the fast corner, model -0.380 ns against -0.385 ns routed).  Each model is written in a session that loads its own corner
alone, so that the fast model holds the fast corner's clock-to-output
delays, not the slow corner's.
