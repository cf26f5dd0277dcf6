.. ===========================================================================
.. checklist.rst   Lahr-RAD tapeout checklist with figures
.. ===========================================================================

============================
Lahr-RAD tapeout checklist
============================

1 Runs
======

The checklist holds every exit criterion of the statement of work and of
the Lahr-RAD specification against the figures of one layout. The layout
is run AB, made by ``make final`` from commit 665bc28 into an empty build
folder, with the RTL of commit 836bd02 (``runs/rebuild_ab.rst``). Its
sign-off is run AC, the sign-off command's whole run on run AB's final DEF
and GDS at commit c3d168c, which ended SIGNOFF PASS with 29 checks passed
and none left unrun. The project's own checks ran on run AB's build, and
``make check-power`` on run AC's IR results. The hand-off views (GDS, LEF,
Liberty, netlist, SPEF, SDC) were written by ``make views`` from run AB's
routed database.

The state of an item is "met", "missed" (listed in ``signoff/pending`` or
restated in the specification), or "not checked" where no run measured
it. The
checklist is to be refilled from the run that is finally handed over.

2 Timing
========

Setup and hold are signed off with extracted parasitics, 5% OCV, a setup
uncertainty of 3% of each period and a hold uncertainty of 50 ps, on the
final DEF with its spares, decap and fillers. The worst slacks of run AC
per mode and corner are listed below, each against a limit of 0 ns. The
statement requires setup and hold at slow and hold at fast. The typical
corner is listed as well.

=======  ======================  ========  ========  =========  ========  =====
Mode     Corner                  Setup ns  Hold ns   Recovery   Removal   State
=======  ======================  ========  ========  =========  ========  =====
func     slow, 1.08 V, 125 C     +0.260    +0.283    +1.536     +1.073    met
func     typical, 1.20 V, 25 C   +1.807    +0.160    +3.866     +0.633    met
func     fast, 1.32 V, -40 C     +2.480    +0.068    +5.138     +0.392    met
shift    slow, 1.08 V, 125 C     +20.479   +0.290    +20.598    +0.670    met
shift    typical, 1.20 V, 25 C   +22.877   +0.160    +23.029    +0.379    met
shift    fast, 1.32 V, -40 C     +24.231   +0.076    +24.368    +0.217    met
=======  ======================  ========  ========  =========  ========  =====

The worst setup path in ``func`` at slow runs from carrier 6's branch 0
SRAM (``A_DOUT[5]``) to its capture register. The other timing items of
run AC are listed below.

==================================  ===================  ==========================  =====  =====
Item                                Limit                Figure                      Run    State
==================================  ===================  ==========================  =====  =====
Slew, capacitance, fanout           library limits       0 pins over                 AC     met
Port clock skew, ``func``           0.5 ns               0.171 ns ``clk_core``       AC     met
SDC, constrained endpoints          clean                114,010 endpoints timed     AC     met
Timing exceptions                   a reason each        4, each with a reason       AC     met
Crossings and reset scheme          listed schemes       2 reset crossings, listed   AC     met
==================================  ===================  ==========================  =====  =====

3 Power, IR drop and current density
====================================

The storm power is measured by sign-off from the storm run's activity at
the typical corner, with ideal supplies at the five TopMetal1 taps of each
rail. The drop limit of 2% per rail at 1.25 times the storm power is 1.6%
at the storm power itself.

==========================================  ===========  ==================================  =====  =====
Item                                        Limit        Figure                              Run    State
==========================================  ===========  ==================================  =====  =====
Storm power, typical corner                 measured     91.3 mW                             AC     met
Static IR drop at storm power               1.6%         0.425% VDD, 0.317% VSS              AC     met
Static IR drop at 1.25 times storm power    2%           0.531% VDD, 0.397% VSS              AC     met
Current density at 1.25 times storm power   70% of DC    31% of the limit (a Metal1 rail)    AC     met
==========================================  ===========  ==================================  =====  =====

The last two rows come from ``make check-power`` on run AC's IR results.

4 Physical checks
=================

The physical items are listed below. DRC and LVS ran on the final GDS, which
holds the density fill and the SRAMs' own layouts.

================================  ==========================  ======================================  =====  ===========
Item                              Limit                       Figure                                  Run    State
================================  ==========================  ======================================  =====  ===========
Antennas                          0                           0 nets                                  AC     met
DRC, main deck with density       0, no waiver                0 in 590 rules                          AC     met
Metal and active fill density     every layer                 density rules clean                     AC     met
DRC inside the SRAMs              clean                       not checked (black boxes)               AC     not checked
DRC, the kit's extra rules        clean                       not run                                 AC     not checked
LVS                               clean                       clean, 425,443 instances compared       AC     met
Router violations                 0                           0                                       AB     met
Global-route overflow             0                           0                                       AB     met
Decap                             4% of cell area             4.3% placed, 55.8% with gap decap       AB     met
Decap in every 100 um square      every square of logic       659 of 659                              AB     met
Spares                            about 1.5% of instances     1.60% (3,088 of 193,232, ties in)       AB     met
Flops near a spare scan flop      within 200 um               all 26,235, farthest 190 um             AB     met
Fill and spares before sign-off   before timing and IR        both in the signed-off DEF              AC     met
Outline                           under 7 mm2                 8.81 mm2 (2,605.44 x 3,383.10 um)       AB     missed
Utilization of the free core      70%, sized for 62%          57.1%                                   AB     met
Standard cells                    about 105,000               151,578 synthesized, 193,232 routed     AB     missed
Size check, planned 210,000       at most 315,000             145,217 (buffers and ties aside)        AC     met
Pin sides                         as the specification        all 251 signal pins on their edges      AB     met
Supply taps                       3 north, 2 south per rail   as required, on TopMetal1               AB     met
Keep-out, cells and grid          none in the corner          none                                    AB     met
Signal layers                     Metal1 to Metal5            Metal2 to Metal5, 0 nets above          AC     met
Clock skew per domain             under 0.35 ns               0.237 ns, 0.009 ns ``clk_reg``          AB     met
SRAM clock lead                   0.3 to 0.5 ns               0.318 to 0.414 ns, all 20               AB     met
================================  ==========================  ======================================  =====  ===========

The decap placed with the logic is 0.1418 mm2, 4.3% of the 3.2869 mm2 of
logic, and ``scripts/check_layout.py`` reads 55.8% with the decap laid into
the row gaps. The spare share counts the 772 tie cells of the clusters with
the 2,316 spare cells. The spares are placed with the logic and the gap
decap and fillers before detailed routing, so timing and IR were signed off
with them in place. The density fill is added to the GDS after routing, and
its coupling to the signal wires is not in the extracted parasitics.

The pin sides, the supply taps, the keep-out and the scan chains were held
by ``make check-floorplan`` on run AB's placed DEF. That check sees cells,
rows and the grid in the keep-out, but the routed signal wires in the corner
are checked by no run. The skew and SRAM clock figures come from
``make check-clock``, whose skew counts the registers of each domain.
Sign-off reports 0.446 ns over all 26,255 clock pins, which include the 20
SRAM clocks that are taken early on purpose. The outline stays open because
the design holds more cells than the statement planned, and the statement's
cell count is an estimate that the specification replaces by the planned
size.
The specification gives the planned size and the outline budget
(Lahr-RAD specification, sections 14.1 and 14.5).

5 Function, equivalence and test
================================

The items of function and test are listed below.

====================================  ========================  ==================================================  ===========  =====
Item                                  Limit                     Figure                                              Run          State
====================================  ========================  ==================================================  ===========  =====
Storm record latency                  14,400 cycles             13,019 cycles                                       AC           met
Bench runs on the RTL                 all pass                  11 of 11                                            AC           met
Gate simulation, two netlists         all pass                  22 of 22, each from three random starts and ones    AC           met
Line and branch coverage              90%                       99.4% lines, 98.8% branches                         AC           met
Mutants, all and control              85% of 30, 70% of 20      90% (27 of 30), 80% (16 of 20)                      AC           met
Routed netlist equal to synthesized   proved                    26,235 of 26,235 registers, 109 of 109 outputs      AC           met
Synthesized netlist equal to RTL      proved                    equivalent (``make equiv``)                         AB           met
Routed netlist equal to RTL           proved                    proved in two steps (rows above)                    AB, AC       met
Scan shift through every chain        pass                      16 chains, 26,235 flops, 2,255 shift cycles         AB           met
Four-state run after reset            no unknown output         pass                                                AB           met
====================================  ========================  ==================================================  ===========  =====

The routed netlist is proved equal to the RTL in two steps, by the
sign-off equiv check and ``make equiv``. The sign-off rtl check, which
compares the routed netlist with the RTL directly, passes with 24,672 of
26,235 registers proved. Its other 1,563 of 83,974 compare points (the
correlator lanes' aligned samples among them) rest on 64 random runs of
20,000 cycles with no difference. The equivalence checks hold ``scan_en`` low, and the
scan path is covered by the scan shift simulation.

6 Not run or open
=================

The items below were not run or stay open in runs AB and AC.

* DRC inside the SRAMs is not run, because sign-off treats the kit's SRAMs
  as black boxes in DRC and LVS.
* The kit's extra DRC rules were not run (``[decks] extra_rules = false``),
  which sign-off allows for a design of over 10,000 cells.
* Routed signal wires in the keep-out corner are not checked by any run.
* The density fill's coupling is not in the extracted parasitics.
* The outline (8.81 mm2 against 7 mm2) and the cell count (151,578
  synthesized against about 105,000) stay open, and the outline stands in
  ``signoff/pending``.
* The flow's placement slack with ``scan_en`` free (-1.047 ns) stays in
  ``signoff/pending``. It is not a sign-off figure, since no mode times
  scan-enable paths at the functional period.
