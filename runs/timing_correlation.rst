.. ==========================================================================
.. timing_correlation.rst   ECO stage setup against sign-off, run AI
.. ==========================================================================

==================================================
Setup at the ECO stage against sign-off, run AI
==================================================

1 Gap
=====

Run AI's sign-off gives +0.088 ns of setup slack in ``func`` at the slow
corner, where the ECO stage of the same layout gave +0.230 ns (+0.176 ns
with its metal fill bound). Both name the same worst path, from
``g_carrier[7].u_port.capture_data[49]`` to ``port_data[49]`` in carrier
7's buffer port. The ECO stage's report reads::

       0.00    3.60 ^ g_carrier[7].u_port.capture_data[49]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1.09    4.68 ^ g_carrier[7].u_port.capture_data[49]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.54   10.04 ^ _239249_/Y (sg13g2_a221oi_1)
       0.00   10.92 ^ g_carrier[7].u_port.port_data[49]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.10   10.79   clock reconvergence pessimism
               0.23   slack (MET)

and the sign-off's setup report at slow::

       0.0712   0.0013    3.7730 ^ g_carrier[7].u_port.capture_data[49]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1.1905   1.1563    4.9293 ^ g_carrier[7].u_port.capture_data[49]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.8251   0.5769   10.3897 ^ _239249_/Y (sg13g2_a221oi_1)
       0.0737   0.0015   11.1350 ^ g_carrier[7].u_port.port_data[49]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                0.1078   11.0113   clock reconvergence pessimism
                          0.0875   slack (MET)

Every stage of the path, the clock tree included, is slower at sign-off.
The flip-flop's Q drives 189 fF there (slew 1.19 ns).

2 Method
========

Run AI's ECO database was timed in scratch sessions of the layout tool
with the flow's own loading (both corners, both modes, the stage's
constraints), changing one input at a time. Each session timed the 20
worst setup ends of sign-off at slow, the 10 worst hold ends at fast, and
the 3,000 worst setup ends of the flow, which were matched by name with
every end in sign-off's slack list. A session of OpenROAD extracted the
ECO stage's DEF with the rules and via resistances that sign-off uses.
No sign-off run was made.

3 Causes
========

With sign-off's own slow SPEF read into the flow's session, the flow reads
the worst path at +0.0862 ns against sign-off's +0.0875 ns, and the 1,000
worst ends within 0.016 ns pessimistic and 0.001 ns optimistic. The whole
gap therefore lies in the parasitics. The table below splits it at the
three ends named, each step being one session.

==========================================  ==========  ==========  ==========
Step, setup slack at slow (ns)              port_data   shaped_i_1  capture
                                            [49]        [11]        _data[114]
==========================================  ==========  ==========  ==========
ECO stage as run (its extraction, nominal)  +0.2299     +0.2708     +0.2778
Via resistance of the technology LEF        +0.2457     +0.2601     +0.2848
Capacitance times 1.12 at slow              -0.0177     +0.0173     +0.2677
Sign-off's extraction in place of the flow  +0.0862     +0.1015     +0.2730
Sign-off's own session                      +0.0875     +0.1019     +0.2738
==========================================  ==========  ==========  ==========

The same steps, as the change of slack in ps at the worst end, are given
below with the part of the path that each one moves.

==========================================  ==========  ===================================
Cause                                       Slack, ps   Where
==========================================  ==========  ===================================
Vias at 2 ohm a cut in the flow             +15.8       launch clock +65, capture clock +76
Nominal capacitance at the slow corner      -263.4      launch +120, data +271, capture +133
Flow's extraction against sign-off's        +103.9      data cells 0.2 to 0.4 fF a net
Timer, derates, CRPR, SRAM model, slews     +1.3
Sum                                         -142.4
==========================================  ==========  ===================================

Via resistance. The platform's wire settings give every via 2 ohm a cut,
and the flow's extraction takes them, where the technology LEF and the
sign-off's extraction take 20 ohm (``Via1`` to ``Via4``), 4 ohm
(``TopVia1``) and 2.2 ohm (``TopVia2``). Over all nets the flow's SPEF
held 23% of sign-off's resistance, and 99.6% once the LEF's values were
set. At this end the clock's later arrival at both registers nearly
cancels, but the error is not small everywhere (section 5).

Corner scaling. Sign-off extracts once at nominal and writes each
corner's SPEF with its capacitance scaled, 1.12 at slow (maximum RC) and
0.88 at fast (minimum RC), resistance unchanged. The flow read its
nominal extraction at both corners. This is the whole optimism at slow.

Extraction. With the same via resistance, the flow's extraction puts
2.3% more capacitance on all nets than sign-off's, 0.2 to 0.4 fF more on
short nets and 1 to 3% less on nets over 50 fF. On the worst path about
2 to 3 ps is added at each of its 35 gates.

No difference was found in the rest. Both sides read the kit's Liberty of
both SRAMs at each corner, the same constraints with 5% derates early and
late on cells and nets, and the same driving cells at the ports. The
clock reconvergence pessimism is equal once the SPEF is the same. Neither side sees the metal fill, which the stream adds to the GDS
alone. The ECO stage's fill bound costs 0.054 ns at this end on nominal
wires, and the sign-off does not take it.

4 Change
========

The change makes the ECO stage read the parasitics as sign-off does,
except for the extraction itself.

* The layout settings carry the via resistance of the technology LEF, and
  the stage loading sets it after the platform's wire settings, at every
  stage.
* The layout settings carry sign-off's corner scaling, 1.12 at slow,
  1.0 at typical and 0.88 at fast. The ECO stage writes its nominal
  extraction and reads a copy with the scaled capacitance into each
  corner, in ``func`` and in ``shift``. The hand-off views are written
  the same way.
* The ECO stage reads the constraints again behind every extraction,
  because the port budgets count from the mean clock arrival. Its figure
  before the repair was taken on constraints read before any wires, and
  its fill figure on constraints read before the fill. A session that read
  sign-off's SPEF behind the constraints put the paths from
  ``m_axis_tready`` 0.058 ns optimistic.
* The ECO stage's setup margin goes from 0.05 to 0.10 ns (section 5).
  Its hold margin stays at 0.05 ns.

Run AI's ECO database, timed with the changed loading, gave the figures
below.

=========================  ==========  ==========  ==========
Figure (ns)                ECO stage   Changed     Sign-off
                           as run      loading
=========================  ==========  ==========  ==========
``func`` setup, slow       +0.230      -0.018      +0.088
``func`` hold, slow        +0.235      +0.291      +0.281
``func`` setup, fast       +2.365      +2.388      +2.392
``func`` hold, fast        +0.100      +0.068      +0.065
``shift`` setup, slow      +21.023     +20.876     +20.945
``shift`` hold, slow       +0.307      +0.302      +0.300
``shift`` hold, fast       +0.100      +0.079      +0.079
=========================  ==========  ==========  ==========

The changed ECO stage was then run once in a scratch folder on run AI's
routed database. Its repair added 7 buffers and resized 11 cells (among
them ``capture_data[49]`` to ``sg13g2_sdfrbpq_2``), routed 35 nets again
and left no router violation. That layout was extracted by OpenROAD with
sign-off's rules and scaling and timed in the flow's session, which is
how sign-off reads it to within the 0.016 ns found above.

=================================  ==========  ===========================
Figure                             Run AI      Changed ECO stage, scratch
=================================  ==========  ===========================
Cells added, resized               1, 0        7, 11
``func`` setup at slow, flow       +0.230      +0.124
Same, with the fill bound          +0.176      +0.105
``func`` setup at slow, sign-off   +0.088      +0.224 (estimate)
``func`` hold at fast, flow        +0.100      +0.068
``func`` hold at fast, sign-off    +0.065      +0.062 (estimate)
=================================  ==========  ===========================

The estimates are sign-off's parasitics in the flow's session, not a
sign-off run.

5 Margin
========

The flow's figure less sign-off's at the same end, over the ends of
``clk_core`` that both list, is given below in ns.

==================  ====================  ====================
Worst ends          ECO stage as run      Changed loading
==================  ====================  ====================
20                  -0.003 to +0.260      -0.115 to +0.004
200                 -0.034 to +0.611      -0.139 to +0.079
1,000               -0.034 to +0.631      -0.144 to +0.099
==================  ====================  ====================

The largest optimism left is on three ends of
``u_corr_window.window_branch0`` (924 and 925 at +0.079 and +0.099 ns),
whose paths pass weak gates with loads of 86 to 185 fF and slews of 0.6
to 1.6 ns, where the flow's extraction has up to 3% less capacitance than
sign-off's. In the first column the four ends behind ``m_axis_tready``
were timed on constraints read before the wires, and none of them is an
extreme. As run, the flow read the same ends 0.63 ns optimistic. The
ECO stage's setup margin is set to 0.10 ns, the largest optimism measured
and rounded up, so that an end repaired to the margin meets setup at
sign-off. At the worst end the changed figure was 0.105 ns below
sign-off's on run AI and 0.100 ns on the scratch layout, and three ends of
run AI lay under the margin. On the ten worst hold
ends at fast the changed loading reads up to 0.013 ns above sign-off,
inside the 0.05 ns hold margin.

The remaining error comes from the flow's extraction alone. OpenROAD's
extraction of the ECO stage's DEF, with the same rules and via
resistance, gave sign-off's nominal SPEF to the byte in 2 minutes 45
seconds and 0.74 GB. Using it in the ECO stage would bring the figure to
within 0.016 ns of sign-off and the margin back to 0.05 ns, at the cost of
a DEF and an open session for each of the stage's three extractions. It
was not put into the flow.

6 Release run AJ
================

The release run of the 62% outline (``runs/release_aj.rst``) is the first
layout built with the change from the floorplan on. Its ECO stage and its
sign-off read the figures below.

=============================  ==========  ==========  ==========
Figure (ns)                    ECO stage   Sign-off    Flow less
                                                       sign-off
=============================  ==========  ==========  ==========
``func`` setup, slow           +0.159      +0.170      -0.011
``func`` hold, fast            +0.129      +0.126      +0.003
``shift`` setup, slow          +20.656     +20.739     -0.083
``shift`` hold, fast           +0.126      +0.124      +0.002
=============================  ==========  ==========  ==========

The flow's last stage now predicts the sign-off's worst setup within
0.011 ns, on the safe side, and its worst hold within 0.003 ns. The fill
bound of the same stage reads +0.087 ns of setup, which the sign-off does
not see.

7 Not checked
=============

* No sign-off run was made on the changed ECO stage's layout. Its
  figures in section 4 are estimates, and that layout is not a release.
* The via resistance also changes placement, clock tree, global routing
  and the repair after detailed routing. None of these stages was run
  again, and their figures will move.
* The margins rest on one layout, run AI, and on the 1,000 worst setup
  ends and 10 worst hold ends. The ``shift`` mode was compared at its
  worst ends only.
* The hand-off views carried nominal capacitance at every corner, as
  section 3 found for the ECO stage. Each corner's SPEF and timing model
  is now written from the extraction with that corner's scaling, and the
  port reference of the view check reads its own extraction scaled in
  the same way. No view was written with the change on run AI's layout.
* Metal fill is seen by neither the flow's figure nor sign-off. Its
  effect on silicon is bounded only by the ECO stage's fill figure.
