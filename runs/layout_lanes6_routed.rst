.. ==========================================================================
.. layout_lanes6_routed.rst   Runs D to J, first routed GDS and sign-off
.. ==========================================================================

=====================================================
Routed layout and first whole sign-off, runs D to J
=====================================================

1 Runs
======

Runs D to J took the 6-lane RTL from global routing (run C) to a detailed
routed, filled GDS. Each run was made by ``make`` from the scripts of the
commit named in the table below, on eight threads. Flow figures are at the
slow corner in ``func`` with the locked uncertainty and 5% derates; after
detailed routing they are on the flow's own extraction at nominal RC. The
sign-off figures of run J are in section 5.

==========  ==========  =============================================================
Run         Commit      Change
==========  ==========  =============================================================
D           9f25c09     capture flops beside the SRAM read pins, pocket blockage,
                        sparse channel mouths, one Metal5 strap in three over SRAMs
E           \*          kept reset bypass multiplexer, spares, decap, detailed
                        routing, Metal5 gaps within a net filled
F           \*          timing aimed at sign-off in every step (dropped)
G           \*          decap fill before routing from decap cells alone (dropped)
H           ae8b6f6     setup margin 0.15 ns, decap and plain fill before routing,
                        TopMetal1 distribution bars at the supply pins
J           6df816f     SRAM clocks one tree level early, scan chains end on
                        ungated flops with a reset, start-state RTL fixes
==========  ==========  =============================================================

\* Runs E to G were made from the working tree between commits b858705 and
ae8b6f6, whose scripts hold what these runs kept.

2 Cause and fix
===============

**Metal5 spacing.** The first detailed route of run D's database left 219
Metal5 spacing violations, all between two shapes of one supply net. A
stack that rises from an SRAM supply pin ended its Metal5 pad 15 to 175 nm
from a strap of the same net. The grid now fills such gaps with metal of
that net (299 gaps), and the router leaves no violation.

**Repair on extracted wires.** The router's repair rounds were undone in
run E, because the legaliser could not fill a gap of 8 sites beside an SRAM
halo (DPL-0002), and the route ended at -0.612 ns. Run G showed the same
fault when only decap cells filled the gaps (a 9-site gap has no fit from
4 and 7 sites). With decap and plain fill cells laid into every gap before
routing, the repair rounds stand (run H).

**Timing aimed at sign-off.** Run F set the layout tool's sign-off aim in
every step. Its factor on data is 1.15 for a design with clock gates, so
placement and repair chased 1.4 ns of phantom slack and added 33,000 cells
(-1.429 ns after routing). The run was dropped, and runs H and J keep a
plain setup margin of 0.15 ns, which covers the difference between the
flow's nominal extraction and sign-off's maximum RC (0.3 ns on run E's
worst paths).

**Supply bars.** Each supply pin fed one 12 um TopMetal1 strap, which
carried the pin's whole current across the 784 um macro row. A 30 um
TopMetal1 bar now runs along the edge from each pin and joins every strap of
its net beneath it. The other net's straps stop short of the bar and reach
their rows through Metal5 jumpers. The static estimate at 313 mW fell from
4.44% (VDD) and 2.54% (VSS) to 1.44% and 1.30%, by the same method on the
placed design.

**Start state.** The sign-off command's gate simulation from random starts
failed on run E. Idle buffer ports kept their start value on ``rd_data``,
which the top ORs onto the engine buses, and one gated register of the
scheduler saw no reset edge. The estimator's variable part-selects of gain
and frequency read as zero in the sign-off reader. All were fixed in the
RTL (commit 4c08c0a).

3 Figures
=========

The flow's figures of runs E, H and J are compared below.

==============================  ==========  ==========  ==========
Figure                          Run E       Run H       Run J
==============================  ==========  ==========  ==========
Cells after routing             188,607     190,172     190,049
WNS after clock tree (ns)       -0.063      -0.103      -0.182
WNS at global route (ns)        -0.357      +0.026      -0.142
Overflow at global route        327         122         110
WNS after routing (ns)          -0.612      +0.020      -0.027
TNS after routing (ns)          -6.879      0.000       -0.077
Hold after routing, fast (ns)   +0.061      +0.099      +0.100
Router violations               0           0           0
==============================  ==========  ==========  ==========

The repair on extracted wires in run J took setup from -0.224 ns to
+0.001 ns by its own extraction, and global routing ended with 110 overflow
tracks on 103 gcell edges; ``tools/log_excerpts.rst`` quotes the lines. The
flow's final report reads -0.027 ns.

4 Outline at RTL freeze
=======================

The RTL is frozen at commit 4c08c0a. Run J's standard cells, with spares,
decap, clock and repair buffers in and fillers and gap decap out, take
3.3729 mm2 (3.2330 mm2 of logic and 0.1399 mm2 of decap), from
``scripts/check_layout.py`` on the routed DEF.

========================================  ===============
Quantity                                  Value
========================================  ===============
Standard cells of the final layout        3.3729 mm2
Free core at 62%                          5.4402 mm2
SRAMs                                     2.5996 mm2
Keep-out inside the core                  0.0837 mm2
Core                                      8.1235 mm2
Core at 1.3:1                             2,500 x 3,250 um
Core at the north row's width of 2,585 um 2,585 x 3,143 um (1.22:1)
Die with the 10.08 and 11.34 um margins   2,605 x 3,165 um, 8.25 mm2
========================================  ===============

The 1.3:1 outline is narrower than the north row of the present floorplan,
so the outline moves toward 1.2:1, as the plan allows. The die of 8.25 mm2
stays over the 7 mm2 limit, because the design has 190,000 cells where the
statement of work plans about 105,000. Run J itself uses the run D outline
(8.81 mm2), at 56.2% of the free core.

5 Sign-off of run J
===================

The whole sign-off run on run J (commit 7ac91ec's configuration) took 59
minutes on six cores and ended SIGNOFF FAIL, with the verdicts below. Its
figures are in ``signoff.csv`` of this folder, which the sign-off command
writes with ``--record``.

==============================================  ===========================
Checks                                          Verdict
==============================================  ===========================
lock, design, bench, coverage, size             pass
equiv, structure, crossings                     pass
placement, macros, grid, routing, antenna       pass
drc (main rules and density), lvs               pass
corners, parasitics, clocks, electrical         pass
sdc, constrained, exceptions, goals             pass
slack                                           fail, -0.071 ns setup
mutants                                         fail, 24 of 30
rtl                                             fail, 1,611 registers
gatesim                                         fail, routed netlist only
power, ir                                       error, workload stopped
==============================================  ===========================

From the run's report::

    FAIL  slack        41 of 42 items passed, 955 s
            fail setup/func/slow_1p08V_125C: -0.070857 ns (at least 0), g_carrier[1].u_port.u_sram_branch1.u_macro/A_DOUT[0] to g_carrier[1].u_port.capture_data[64]$_DFF_P_/D; 15 of 52636 endpoints miss, by 0.402 ns in all
    PASS  drc          3 of 3 items passed, 2967 s
    PASS  routing      6 of 6 items passed, 3091 s
    PASS  lvs          11 of 11 items passed, 2199 s

The gate simulation of the synthesized netlist passed from zeros, all ones
and three random starts. That of the routed netlist, and the storm workload
for power and IR, stopped on the bench's check that ``scan_out`` is low in
reset, which the bench applied one edge after the internal reset had ended.
The bench now applies it while the reset port has been low for three edges
(commit 1b09525).

6 What failed or went unchecked
===============================

* Setup after routing is -0.027 ns in the flow, on SRAM read paths of
  carrier 1. The SRAM clocks arrive 0.12 to 0.29 ns (mean 0.18 ns) before
  their registers' mean, against about 0.4 ns.
* Three 100 um squares at the east edge beside the record FIFO's SRAMs hold
  logic and no decap cell.
* Global routing leaves 110 overflow tracks, which detailed routing clears.
* The die is 8.81 mm2 against 7 mm2.
