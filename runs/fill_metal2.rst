.. ==========================================================================
.. fill_metal2.rst   Metal fill at the kit's limits, tries F52 and F62
.. ==========================================================================

=====================================================
Metal fill at the kit's limits, tries F52 and F62
=====================================================

1 Runs
======

The density fill stopped the GDS step of run AD1 at 62% of the free core,
with Metal2 at 33.0% of the die against the kit's global minimum of 35%
(run record of runs AD0 to AD2, section 5, Metal2 density). The fill was
rewritten to draw its metal shapes at the kit's limits and to follow the
gaps between wires, and it was run on two routed layouts by the flow's own
command line (four threads):

* F52-1 and F52-2 on the unfilled GDS of release run AI (52%, die 2,595.36
  by 3,371.76 um);
* F62-1 and F62-2 on the unfilled GDS of a 62% layout routed through the
  ECO stage (die 2,442.72 by 3,175.20 um, 7.756 mm2, 182,310 cells). The
  fill of the previous script on this layout, made by its own
  ``make final``, is the reference.

2 Where the Metal2 comes from
=============================

Metal2 counts for density on datatypes 0 and 22, less 24 (the kit's
density deck). Over its own bounding box each SRAM layout carries the
share given below.

=================================  ======================  ============  ========
SRAM                               Box, um                 Metal2, um2   Share
=================================  ======================  ============  ========
RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.565        57,167        38.0%
RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 119.005        18,121        36.5%
=================================  ======================  ============  ========

Both are above 35%, so the SRAMs raise the global figure. The cause named
in the run record of runs AD0 to AD2 (the SRAMs take a third of the die
and leave little room for fill) is wrong. At 62% the SRAMs cover 33.6% of the die and
bring 12.7 points of Metal2, and the logic area (die less SRAMs and
keep-out, 5.063 mm2) must reach 34.1% for the die to reach 35%. The old
fill brought it to about 30%.

The bound is the area in which a fill shape of the kit's smallest size can
stand: 1 um wide (MFil.a1), 0.42 um from drawn metal of every datatype
(MFil.c), off the SRAMs and the keep-out. It was measured on 100 um tiles
of each layout, as the table below shows.

===========================================  ==============  ==============
Figure                                       52% (run AI)    62%
===========================================  ==============  ==============
Die, mm2                                     8.751           7.756
SRAMs, share of the die                      29.7%           33.6%
Drawn Metal2, share of the logic area        8.9%            10.9%
Drawn Metal2, global                         17.4%           19.8%
Fill could stand on, share of the logic      50.5%           39.8%
Bound, drawn and every such place filled     52.4%           45.8%
Bound with 0.42 um between 5 um strips       49.7%           43.8%
===========================================  ==============  ==============

At 62% the bound is 10.8 points above the minimum. The old fill used 48%
of the standing room at 62% and 56% at 52%.

3 The fill
==========

Metal shapes now run from 1 um to 5 um on each side (MFil.a1, MFil.a2),
0.42 um apart (MFil.b) and 0.42 um from drawn metal (MFil.c), on the 5 nm
grid. The kit's layout rules (section 5.18, Metal(n):filler) set no
minimum fill area, so the old 4 um2 floor was dropped. Each tile is filled
in passes, each in what the earlier ones left: rows and columns of 5 um
blocks, then the corridors between wires in both directions, cut into
equal pieces that span their full width and length, then 1 um rows and
columns. Channels, halos and row ends are filled like the band. Fill on
each metal layer stops at a ceiling per 100 um tile, 58% in the first tries
and 70% in the second, which holds every 800 um window under MFil.k (75%).
TopMetal, Activ and GatPoly fill are unchanged. Layers that meet their
minimums before fill (Metal1, TopMetal1) are found by a first pass over the
tiles and are no longer filled and thrown away.

The ECO stage's fill bound (``flow/eco.tcl``) now uses the shapes 5x5,
5x2, 2x5, 5x1, 1x5, 2x2 and 1x1 um, 0.42 um to fill and to drawn metal,
where it had 5x5 to 2x2 um at 0.45 and 0.43 um.

4 Results
=========

The fill step's report for the changed layers is given below, before and
after each try::

    62%, old fill
    Metal2       126005    19.8 ->  32.4    10.4 ->  24.6    31.2 ->  43.0  global 32.4% < 35%; window 24.6% < 25%
    Metal5       136500    20.5 ->  36.9    12.3 ->  24.9    30.7 ->  49.2  window 24.9% < 25%

    F62-1, ceiling 58%
    Metal2       256870    19.8 ->  38.8    10.4 ->  35.7    31.2 ->  43.6  pass
    Metal3       192178    22.6 ->  40.7    14.4 ->  33.5    31.6 ->  48.3  pass
    Metal4       144258    25.1 ->  44.6    10.4 ->  37.2    39.1 ->  50.9  pass
    Metal5       137318    20.5 ->  40.0    12.3 ->  26.0    30.7 ->  54.4  pass

    F62-2, ceiling 70%
    Metal2       258569    19.8 ->  39.1    10.4 ->  35.7    31.2 ->  45.6  pass
    Metal3       195954    22.6 ->  41.2    14.4 ->  33.5    31.6 ->  51.3  pass
    Metal4       154919    25.1 ->  45.6    10.4 ->  37.3    39.1 ->  53.4  pass
    Metal5       159246    20.5 ->  42.2    12.3 ->  28.0    30.7 ->  57.5  pass

    F52-1, ceiling 58%
    Metal2       295452    17.4 ->  42.8     7.7 ->  38.5    29.7 ->  46.3  pass
    Metal3       237813    19.8 ->  44.2    11.2 ->  37.4    30.9 ->  48.4  pass
    Metal4       182308    22.1 ->  47.4     8.0 ->  40.2    37.9 ->  55.5  pass
    Metal5       166774    20.5 ->  42.4    11.9 ->  26.7    29.7 ->  55.6  pass

    F52-2, ceiling 70%
    Metal2       305698    17.4 ->  43.9     7.7 ->  38.5    29.7 ->  48.0  pass
    Metal3       248235    19.8 ->  45.3    11.2 ->  37.6    30.9 ->  50.6  pass
    Metal4       204162    22.1 ->  49.6     8.0 ->  40.7    37.9 ->  60.6  pass
    Metal5       199105    20.5 ->  45.4    11.9 ->  28.2    29.7 ->  62.0  pass

The Metal2 figures and run times are compared in the table below.

=============  ==============  ==============  ==============  ==============  ============
Layout         Fill            Metal2 global   Window min      Window max      Run time
=============  ==============  ==============  ==============  ==============  ============
52% (AI)       old             37.0%           28.1%           45.0%           8 min 49 s
52% (AI)       F52-1           42.8%           38.5%           46.3%           7 min 42 s
52% (AI)       F52-2           43.9%           38.5%           48.0%           8 min 17 s
62%            old             32.4%, fails    24.6%, fails    43.0%           11 min 26 s
62%            F62-1           38.8%           35.7%           43.6%           8 min 5 s
62%            F62-2           39.1%           35.7%           45.6%           7 min 14 s
=============  ==============  ==============  ==============  ==============  ============

At 62% Metal2 passes by 4.1 points, with 74% of the standing room filled.
The 58% ceiling of F62-1 left Metal5 only 1.0 point above its window
minimum, because the SRAMs carry no Metal5 and the logic beside them was
held down. At 70% the margin is 3.0 points. F62-2 took 1,620 s of
processor time, and each of its five processes (the main one and four
workers, which share the layout by fork) peaked at 0.57 GB. F52-2 took
1,818 s, 0.62 GB in its largest process and 3.0 GB summed over the five,
with shared pages counted in each.

5 Legality
==========

Every metal fill shape of F62-1, F62-2 and F52-2 (Metal2 to Metal5, since
Metal1 gets none) was checked on 100 um tiles against MFil.a1, MFil.a2
(merged shape within 5 by 5 um, as the kit's deck tests it), MFil.b,
MFil.c against every non-fill datatype of the layer (cell and SRAM metal
included), the 5 nm grid, the SRAM boxes and the keep-out, by a scratch
script that is not kept in the project. It found no fault, and the
smallest shape is 1.0 um2.
The kit's deck (tables ``metalnfiller`` and ``offgrid``) on three 300 um
crops of F62-1 (band, a channel with its SRAM edges, the keep-out corner)
reported no fill rule. It flagged only ``metal1_pin_Offgrid``, on Metal1
pin shapes that the fill does not touch.

The kit's density deck ran on a copy of F62-2 that holds Metal2 to Metal5
alone (13 minutes, 2.3 GB at four threads). It reported no Metal2 to
Metal5 rule (Mn.j, Mn.k, MFil.h, MFil.k) and the global densities below,
which agree with the fill step's report. Its other rules fired on the
layers left out of the copy.

==========  ==============
Layer       Global density
==========  ==============
Metal2      39.10%
Metal3      41.15%
Metal4      45.63%
Metal5      42.19%
==========  ==============

The same tile check on the released GDS of run AI found fill shapes closer
than MFil.b allows (down to 0.385 um): 58 on Metal2, 262 on Metal3, 33 on
Metal4 and 36 on Metal5. Each such pair has one pattern on two rasters,
which the old fill set per polygon of its room. The kit's deck runs only
MFil.c and MFil.a2 of the fill rules, so the sign-off of run AI did not
see them. The sign-off's drc with the kit's extra rules, run on run AI's
GDS alone, reported the same counts (M2Fil.b 58, M3Fil.b 262, M4Fil.b 33,
M5Fil.b 36) and no other marker, in 2 hours 45 minutes. That GDS is also
the one on which the tile check was seen to fail.

6 Not checked
=============

* The kit's density deck on the whole of F62-1, Activ and Metal1 included,
  was stopped in the Activ window rule by a memory watch set at 8 GB,
  which wrongly added the size of the process once per thread. It was not
  run again, so the deck did not run the rules of Metal1, Activ, GatPoly and
  the top metals on either try.
* F52-1 was not checked for legality, the crops went through the kit's
  deck for F62-1 alone, and neither layout went through the sign-off DRC.
* The ECO stage did not run with the new fill bound in these tries. The
  release run of the 62% outline (``runs/release_aj.rst``) is the first
  ECO stage and the first sign-off DRC with the new fill.
* TopMetal2, Activ and GatPoly fill were not checked again.
