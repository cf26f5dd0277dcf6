.. ==========================================================================
.. area_implementation.rst   Runs I1 to I6: cell area added by the flow
.. ==========================================================================

========================================================
Cell area added by synthesis and the flow, runs I1 to I6
========================================================

1 Runs
======

The outline limit of 7 mm2 leaves about 4.20 mm2 of free core at 1.3:1
with the present margins, so the final standard cells (spares, decap
placed by the flow, clock and repair buffers in, filler and gap decap out)
must come to about 2.60 mm2 at 62%. Run AB has 3.428 mm2 of such cells in
its routed DEF. These runs look for the area that synthesis and the flow
add beyond what the function needs, and remove what can be justified.

Every run is made by ``make grt`` on four threads (``NUM_CORES=4``) from
the RTL of commit 836bd02 and judged at global routing. None was routed or
signed off. Run I6's scripts are those of commit 8d41ed3, and the other
runs differ from it as the table below shows. Runs I4 and I5 were made
from copies of the working tree, and their changes were not committed. A
second run of ``make grt`` with run I2's settings gave its figures exactly
at every stage.

The runs are listed below with their change from run AB.

======  ==============================================================
Run     Change
======  ==============================================================
I1      synthesis maps registers to ``dfrbpq_1`` alone; tie cells shared
        by neighbouring loads; decap share 4.0%; ``sdfrbpq_1`` as the
        spare flop; clock tree leaves within 100 um and ``buf_2`` allowed;
        setup margin 0.15 ns; the layout tool gives slack beyond the
        margin back as area (``spend_slack``)
I2      as I1, without ``spend_slack`` (commit 297db65)
I3      as I2, with clock tree leaves within 60 um as in run AB
I4      as I2 from I2's placement, with setup from ``scan_en`` cut in the
        flow's timing (trial)
I5      as I2, with a tie cell for every load as in run AB (trial)
I6      as I2, with run AB's synthesis script (commit 8d41ed3)
======  ==============================================================

2 Causes and fixes
==================

**Tie cells.** Synthesis gives one ``tiehi`` and one ``tielo``. Repair
at placement then gives every tied input a tie cell of its own, and run AB
had 3,664, nearly all on the SRAMs' mask, ``A_DLY`` and BIST pins (138
``tielo`` and 63 ``tiehi`` per stream buffer). Placement now joins loads of
one kind on one cell within 30 um of each other, up to the fanout limit of
8, and keeps that cell under ``dont_touch`` so that later repairs leave it
whole. The 3,661 loads take 837 cells (0.021 mm2 less). The function
keeps its constants, so only the cell count changes.

**Decap.** Each 100 um square of logic took decap worth 4.5% of its cell
area, against the specification's 4%. The share is now 4.0% (4.2% with the
one cell that every square gets at least), 0.015 mm2 less. Repair adds
cells after the decap is placed, so at global routing the placed decap is
3.91% of the cell area in run I6 (``scripts/check_layout.py`` on its DEF),
and the gap decap that goes in before detailed routing brings the share
over 4%; it alone covered 56% in run AB. A share of 4.2% would keep 4%
without the gap decap, for about 0.006 mm2.

**Clock tree.** Run AB's tree held 8,754 buffers (0.141 mm2), all of at
least ``buf_4``, and its 6,736 leaves drove 3.9 registers each on
average, because a leaf gathers registers only within 60 um. With leaves
within 100 um and ``buf_2`` allowed for the lightest nets, run I2 has
6,238 buffers (0.102 mm2), and fewer levels left less skew to pad: its
hold repair is 0.044 mm2 against run I3's 0.068 mm2 at 60 um. The SRAM
clock leads that follow from the tree are given in section 5.

**Setup margin.** The margin of 0.3 ns was set when sign-off read the
worst paths 0.2 to 0.3 ns worse than the flow. Since repair runs on
extracted wires after routing, run AB read +0.304 ns at global routing,
+0.288 ns routed and +0.260 ns at sign-off. The margin is now 0.15 ns,
which leaves three times that difference. Repair at the clock tree stage
found 990 endpoints under the margin in run I2, against 14,795 in run AB.
The worst path at global routing is still an SRAM read (carrier 0, branch
1, ``capture_data[79]``, +0.202 ns), whose slack comes from the early SRAM
clock and not from repair.

**Hold margin.** The hold margin stays at 0.1 ns. Sign-off read hold
0.032 ns worse than the flow's routed figure in run AB (+0.068 ns against
+0.100 ns), and two thirds of the hold buffers serve scan shift paths
(3,528 of 5,126 padded pins in run AB were ``SCD``), which the shift mode
times with the same hold uncertainty. A smaller margin would save a few
hundred buffers at the risk of that check.

**Flops.** Synthesis gave 132 ``dfrbpq_2``, and the spare clusters held
``sdfrbp_1`` (68.9 um2, with ``QN``). Spares now take ``sdfrbpq_1``
(0.001 mm2 less). Synthesis that maps every register to ``dfrbpq_1``
(runs I1 to I5) moved no area, since repair sizes about 490 flops up to
``sdfrbpq_2`` in every run, but its netlist placed differently, and every
run made from it overflowed in carrier 5's channel (section 5). With run
AB's synthesis script and the same flow settings, run I6 ends with no
overflow, so that change was taken back. Every other register is a
``sdfrbpq_1`` of 63.5 um2, and scan replacement itself adds 0.38 mm2 over
the plain flops, which full scan needs.

**Area recovery.** ``set_opt_config -spend_slack 1`` (run I1) sizes down
where slack exceeds the margin. It cost area instead, since repair at the
clock tree stage sized 10,616 cells back up and added 4,231 buffers, and it
left the placed recovery slack at +0.070 ns (run AB +1.520 ns). It is not
kept. Synthesis at ``-effort high`` and with ``-goal area`` gave the same
netlist as the default (the medium build stood), so synthesis is already
at its area for this clock.

**Scan enable.** The flow leaves ``scan_en`` free so that shift paths get
hold repair, but then also times ``scan_en`` to every ``SCE`` pin at the
functional period, while ``func`` holds it at 0 and ``shift`` at 1. Its
tree took 7,886 cells (0.065 mm2) in run I2, where a fanout tree alone
needs some 3,800. Cutting setup from ``scan_en`` in the flow's timing
(``set_false_path -setup -from [get_ports scan_en]`` after each
``unset_case_analysis``, in the stage loader and the clock tree script)
took repair from 0.186 to 0.166 mm2 in trial I4, with setup and hold
still met. Those scripts are outside this change.

**Clock gating.** A trial synthesis that infers clock gates
(``sg13g2_slgcp_1``) put 857 gates on only 3,848 bits, because registers
kept for the sign-off register comparison keep their enables, and saved
0.038 mm2 before the larger clock tree. It was not taken: the inferred
gates would also need their test enable on ``scan_en``.

3 Figures
=========

The table below gives the final standard cells by cause in mm2, from each
run's DEF at global routing and from run AB's routed DEF (301 cells and
0.003 mm2 more than at its global routing). Timing is the flow's, at slow
(setup) and fast (hold) in ``func`` with ``scan_en`` free, and overflow is
the global router's after repair, with the first route's in brackets.

==============================  =======  =======  =======  =======  =======  =======  =======
Cause                           AB       I1       I2       I3       I4       I5       I6
==============================  =======  =======  =======  =======  =======  =======  =======
Scan flops                      1.667    1.668    1.667    1.668    1.668    1.667    1.667
Logic of synthesis              1.125    1.126    1.124    1.125    1.126    1.130    1.124
Setup, slew and fanout repair   0.218    0.204    0.186    0.199    0.166    0.207    0.198
Decap placed by the flow        0.141    0.126    0.126    0.126    0.126    0.126    0.126
Clock tree                      0.141    0.105    0.102    0.107    0.102    0.104    0.111
Hold repair                     0.062    0.054    0.044    0.068    0.044    0.038    0.058
Spares with their ties          0.041    0.040    0.040    0.040    0.040    0.040    0.040
Tie cells                       0.027    0.006    0.006    0.006    0.006    0.027    0.006
Clock gates and port buffers    0.008    0.008    0.008    0.008    0.008    0.008    0.008
Total                           3.428    3.336    3.304    3.346    3.286    3.347    3.338
Cells, decap included           204,322  195,659  194,171  199,758  192,766  197,235  196,018
Spare share of instances        1.60%    1.66%    1.68%    1.63%    1.69%    1.65%    1.66%
Placement, ``clk_core`` (ns)    -0.240   -0.360   -0.340   -0.340   -0.340   -0.340   -0.240
Setup at global routing (ns)    +0.304   +0.253   +0.202   +0.154   +0.214   +0.290   +0.184
Hold at global routing (ns)     +0.071   +0.049   +0.041   +0.007   +0.077   +0.045   +0.052
Overflow (first route)          0 (1)    4 (0)    5 (2)    1 (2)    2 (1)    5 (3)    0 (0)
==============================  =======  =======  =======  =======  =======  =======  =======

Run AB's setup, hold and overflow are its global-route figures. The run
table's area is the flow's own figure, which leaves the placed decap out.
The synthesized netlist of runs I1 to I5 has 151,890 cells and 2.480 mm2
of standard cells, against run AB's 151,598 and 2.478 mm2, which run I6
uses. Runs I2, I5 and I6 share their flow settings but for the ties, and
their repair and hold cells still differ by up to 0.03 mm2, which is the
spread that one run can show.

4 Outline
=========

The committed settings (run I6) give 3.338 mm2 of final cells at global
routing, 0.090 mm2 less than run AB. At 62% that is a free core of
5.38 mm2, a core of 8.07 mm2 with the SRAMs and the keep-out, and a die of
about 8.19 mm2 at 1.3:1 (2,491 by 3,239 um of core), against run AB's
8.81 mm2 and the limit of 7 mm2. Run I2 reached 3.304 mm2 (8.13 mm2), and
the scan enable cut of trial I4 3.286 mm2 (8.11 mm2), both with overflow.

The scan flops and the logic of synthesis alone come to 2.79 mm2, above
the 2.60 mm2 that the limit allows for all cells, so the flow cannot reach
the outline by itself. The 26,235 registers, kept whole for the sign-off
register comparison, take 1.67 mm2 with scan.

5 What failed or went unchecked
===============================

* Every run made from the synthesis that maps registers to ``dfrbpq_1``
  alone overflowed at global routing (1 to 5), where run AB ended at 0.
  The tightest area (about 1,066 to 1,108 um by 677 to 706 um, 120% of
  what detailed routing can fill) lay in carrier 5's channel, where the
  rebuffered row buses of carriers 4 and 5 pass (``write_low``,
  ``write_high``, ``capture_data``). Neither the clock tree setting (run
  I3) nor the shared ties (run I5) explain it. Run I6, with run AB's
  synthesis, has its tightest area where run AB had it (1,066 um by
  562 um, 119%) and no overflow. That rests on one run of each netlist.
* The SRAM clock step leaves SRAMs outside the band of 0.3 to 0.5 ns in
  most runs, by the clock tree stage's own estimate: in run I6 the two
  record FIFO SRAMs at 0.282 and 0.283 ns, in run I2 a candidate list
  SRAM at 0.532 ns, in run I3 the FIFO SRAMs at 0.280 and 0.291 ns and
  carrier 0's branch 0 at 0.299 ns, and in run I1 none. The 256x32 SRAMs
  have about 1.8 ns in hand on their read paths, but
  ``make check-clock`` holds all 20 to the band and would fail on a
  routed layout that keeps them there.
* The placed ``clk_core`` slack is -0.240 ns in run I6 (-0.340 ns in runs
  I1 to I5), inside the bar of -0.39 ns, and the placed recovery slack
  +0.880 ns (run AB +1.520 ns); both recover after the clock tree.
* No run was routed or signed off, so the setup and hold margins are
  judged only by run AB's difference between the flow and sign-off.
  Hold at global routing was +0.052 ns in run I6, which routed repair
  brings back to the margin in run AB's flow.
* The runs used four threads, where the flow's recorded runs use eight.
* ``make equiv``, the scan and four-state simulations and the layout check
  on a routed DEF were not run. A second run of ``make grt`` at commit
  8d41ed3 gave run I6's figures exactly at every stage. On that
  placement the floorplan and scan check passed 37 of 37. The flow's
  stage bars passed at placement, clock tree and global routing but for
  the placed figure with ``scan_en`` free (-1.048 ns), which
  ``signoff/pending`` lists as before. On the global-route DEF the
  layout check passed every item but the decap share (3.91%, see section
  2), with spares at 1.66% and the farthest flop 185 um from a spare
  flop.
* The scan enable cut (trial I4) and inferred clock gates were not taken,
  because they belong to the stage loader, the clock tree script, the
  constraints and scan replacement.
