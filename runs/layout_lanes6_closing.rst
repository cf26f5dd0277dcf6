.. ==========================================================================
.. layout_lanes6_closing.rst   Runs K to N, early SRAM clocks and margins
.. ==========================================================================

==================================================
Early SRAM clocks and sign-off margin, runs K to N
==================================================

1 Runs
======

Runs K to N start from the frozen RTL (commit 4c08c0a) and the bench of
ten runs, and redo every stage from synthesis on eight threads. Flow
figures are at the slow corner in ``func``, with the locked uncertainty and
5% derates, on the flow's own extraction after detailed routing.

==========  ==========  =============================================================
Run         Commit      Change from run J
==========  ==========  =============================================================
K           \*          every SRAM clock taken three tree levels early
L           \*          SRAM clocks moved up to a lead of 0.3 to 0.5 ns over their
                        capture registers, setup margin 0.3 ns, decap top-up after
                        repair at global route (legalised)
M           714461c     as L, with each top-up decap cell fixed on a logic cell's site
N           c39922b     synthesis names array bits as the sign-off reader does
                        (``runs/equivalence_rtl.rst``), 15% of each capacitance
                        limit kept in hand at repair after global routing
==========  ==========  =============================================================

\* Runs K and L were made from the working tree before commit 714461c,
whose scripts hold what they kept.

2 Cause and fix
===============

**SRAM clock lead.** Run J took each SRAM clock one level early and reached
a lead of only 0.12 to 0.29 ns, which left 15 SRAM read paths 0.071 ns short
at sign-off. Run K took all twenty three levels up. The leads then spread
from 0.28 to 0.67 ns (mean 0.44 ns, measured by ``scripts/check_clock.tcl``),
because the branches differ in depth. From run L each SRAM moves up one
level at a time until it leads the registers that capture its read data by
0.3 ns, and a move that would overshoot 0.5 ns by more than it gains is not
made. In run M twenty SRAMs moved one level, twenty two, eleven three and
none four. The leads are 0.28 to 0.51 ns, mean 0.38 ns, with four SRAMs up
to 0.017 ns outside the band.

**Setup margin.** Run K met timing in the flow by +0.170 ns after routing,
and the sign-off command's slack check on its GDS read -0.017 ns on one
endpoint, a path of carrier 7 from ``capture_data[33]`` to
``result_data[36]``. The launching flop drives 213 fF at a slew of 1.34 ns
there, and the last gate 70 fF at 0.91 ns. The gap of 0.19 ns between the
two extractions lies within the 0.2 to 0.3 ns seen on run E, so the flow's
setup margin went from 0.15 ns to 0.3 ns (run L).

**Decap in slivers.** Repair at global route puts cells into 100 um squares
that held no logic at placement. Run L gave each such square one decap cell
beside its logic, and the legaliser moved the two cells east of the record
FIFO's SRAMs into the next row up, outside their squares, because the three
rows between the SRAM halo and the square's edge (y 1,800 to 1,811 um) are
full. Run M fixes each top-up cell on a logic cell's site and lets the
legaliser move that cell aside. The cells stand after global routing, but
the repair on extracted wires after detailed routing takes them out where
it resizes and buffers (179 hold buffers), and plain fill takes their
place. Two squares remain without decap in run M. In run N, whose new
netlist places differently, every square of logic holds decap.

**Global-route overflow.** Three trials on run K's clock tree were judged
at global routing and dropped. The router's message on every run is that
the overflowed edges exceed only the reserved share of their capacity and
all have free tracks (GRT-9010), and its rounds end once they gain next to
nothing.

===========================================================  ==========
Trial at global routing, run K's tree                        Overflow
===========================================================  ==========
As run K                                                     98
100 rounds set, which turns the early end off                93
No Metal2 and Metal4 reserve inside the SRAM channels         875
Reserve 0.1, 0.1, 0.05, 0.05 on Metal2 to Metal5             41
===========================================================  ==========

The overflow lies in the channels between paired SRAMs near their mouths
(carriers 0, 1 and 6) and in the corridor beside carrier 2, where every
SRAM pin leaves vertically on Metal2 and Metal4. Lifting the reserve
inside the channels left gcell edges at the channel's sides with a
capacity of 2 to 5 tracks. Detailed routing of every run leaves no
violation. Run N's netlist overflows by 221 tracks, all again against the
reserve (GRT-9010).

**SRAM read pin load.** The whole sign-off run on run M passed setup but
found one SRAM read pin (carrier 5, ``A_DOUT[16]``) driving 66.1 fF against
its 64 fF limit. Sign-off's maximum RC takes the nominal extraction's
capacitance times 1.12, and the pin's capture flop lay 300 um away across
the paired SRAM. Run N keeps 15% of each capacitance limit in hand when
repairing after global routing, which found 3 nets over the reduced limits
and inserted 687 buffers in all.

3 Figures
=========

The flow's figures of runs J, K, M and N are compared below. The SRAM
clock leads and decap squares are from ``scripts/check_clock.tcl`` and
``scripts/check_layout.py`` on the routed DEF.

==============================  ==========  ==========  ==========  ==========
Figure                          Run J       Run K       Run M       Run N
==============================  ==========  ==========  ==========  ==========
Synthesized cells               150,514     150,514     150,514     149,906
Cells after routing             190,049     190,048     190,695     190,094
WNS after clock tree (ns)       -0.182      +0.063      +0.056      +0.277
WNS at global route (ns)        -0.142      -0.090      +0.184      +0.261
Overflow at global route        110         98          116         221
WNS after routing (ns)          -0.027      +0.170      +0.240      +0.339
Hold after routing, fast (ns)   +0.100      +0.100      +0.098      +0.100
Router violations               0           0           0           0
SRAM clock lead (ns)            0.12-0.29   0.28-0.67   0.28-0.51   0.31-0.50
Squares of logic without decap  3           2           2           0
==============================  ==========  ==========  ==========  ==========

The sign-off command's slack and electrical checks on run K's GDS read
setup -0.017 ns and hold +0.069 ns. Its whole run on run M was stopped by
the machine's out-of-memory killer after 33 minutes, while a second rtl
check ran beside it; the checks that had ended by then all passed, apart
from electrical (the SRAM read pin above) and slack, where setup and hold
passed and only the open row for the earlier setup miss was left to
remove.

4 Sign-off of run N
===================

The sign-off command's whole run on run N's GDS (commit c39922b's
scripts) was stopped by the machine's out-of-memory killer after 26
minutes, with 23 checks passed and none failed. Its remaining checks were
then run in two parts, one after the other, and every check passed. The
verdicts are below; ``signoff.csv`` in this folder was written by the
second part with ``--record``.

==================================================  ==============================
Checks                                              Verdict, run
==================================================  ==============================
lock, design, size, bench, placement, structure     pass, whole run (stopped)
antenna, coverage, grid, crossings, equiv           pass, whole run (stopped)
mutants (27 of 30), macros, gatesim (20 of 20)      pass, whole run (stopped)
parasitics, electrical, corners, slack              pass, whole run (stopped)
exceptions, constrained, clocks, power, sdc         pass, whole run (stopped)
drc (main rules and density), lvs, routing          pass, ``--only`` part 1, 51 min
rtl, ir, power, slack, electrical, goals            pass, ``--only`` part 2, 25 min
frozen, rebuilt, levels, faults                     not applicable
==================================================  ==============================

From the parts' reports::

    PASS  lvs          11 of 11 items passed, 2100 s
    PASS  routing      6 of 6 items passed, 2517 s
    PASS  drc          3 of 3 items passed, 3088 s
    PASS  rtl          7 of 7 items passed, 820 s
    PASS  ir           2 of 2 items passed, 1449 s
    figures: bench_record_latency_cycles=12979 synth_cells=1.4989e+05 power_mw=92.679 period_ns=7.716 setup_slack_ns=0.1275 hold_slack_ns=0.065029

The rtl check proved 23,925 of 25,527 registers and found no difference in
64 random runs for the rest. Static IR is 0.27% (VDD) and 0.33% (VSS) at
92.7 mW, and ``make check-power`` on those figures gives 0.34% and 0.42% at
1.25 times the power, with at most 28% of the DC current limit (Metal1
rails).

5 What failed or went unchecked
===============================

* No whole sign-off run has ended on run N: the out-of-memory killer
  stopped it, as it had stopped run M's beside a second rtl check. The drc,
  lvs and routing checks alone reached 43 GB of the machine's 48 GB.
* Global routing leaves 221 overflow tracks, all against the reserved share
  of the capacity. Detailed routing ends with no violation.
* One SRAM clock leads its capture registers by 0.501 ns, 0.001 ns over the
  band of ``scripts/check_clock.tcl``.
* In ``runs/signoff.csv`` the cell area, die and core area, endpoint counts
  and wire length were not written by run N's parts and remain run J's.
* The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
* The die is 8.81 mm2 against 7 mm2.
