.. ==========================================================================
.. release_aj.rst   Run AJ: make signoff of the 62% outline
.. ==========================================================================

==============================================
Release run AJ, make signoff at 62%
==============================================

1 Run
=====

Run AJ is ``make signoff`` of commit 776c64a in a fresh clone, with an
empty ``HOME`` and an empty build folder, on 15 cores and 48 GB. The
commit holds the outline at 62% (``runs/closure_62.rst``), the fill at
the kit's limits (``runs/fill_metal2.rst``), the flow's timing on the
sign-off's corner scaling (``runs/timing_correlation.rst``), the
utilization check at 62%, and the kit's extra DRC rules as a last item of
their own. It started at 16:43 and rebuilt synthesis in 28 seconds, the
layout to the ECO stage in 17 minutes, and the filled GDS and the views
by 17:11. Its routed and ECO DEFs are byte for byte those of run G3.

2 Items
=======

The project's own items and the sign-off run ended as below
(``build/signoff/lahr_rad_summary.txt``)::

    build            pass
    check-floorplan  pass
    flow-check       pass
    check-layout     pass
    check-utilization pass
    check-clock      pass
    gatesim-scan     pass
    gatesim-xprop    pass
    equiv            pass
    check-views      pass
    check-sram-drc   open     listed as sram_drc in signoff/pending
    sign-off         open     SIGNOFF OPEN lahr_rad (not signed off): 27 passed; open: goals;
                              not applicable: lock, frozen, rebuilt, levels, faults, record,
                              rows of signoff/pending
    check-power      pass
    drc-extra        fail     signoff 1.6d: lahr_rad (block, ihp-sg13g2); logs in
                              /var/cache/lahr_rad/rel_aj/build/signoff/lahr_rad_drc_extra
    make signoff: NOT SIGNED OFF, 11 of 14 items pass

The commit's sign-off configuration held no ``[decks]`` table, so that the
extra rules would run only in the last item. A configuration without the
key runs them, however, and the sign-off run's drc check ran the main and
the extra rules together. The last item (``drc-extra``) would have run
the same rules on the same GDS for nearly three hours more, and it was
stopped by hand a few seconds after it started. Its failure is that stop,
not a DRC result. The next commit sets ``extra_rules = true`` in the
configuration and removes the item, and no ``make signoff`` of it has run.

The sign-off lines of the checks that took longest were::

    PASS  lvs          11 of 11 items passed, 3512 s
    PASS  ir           2 of 2 items passed, 4341 s
    PASS  gatesim      24 of 24 items passed, 4991 s
    PASS  rtl          7 of 7 items passed, 5309 s
            note: not a full proof: 1558 of 77074 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 9433 s
    PASS  mutants      2 of 2 items passed, 9874 s
    PASS  drc          3 of 3 items passed, 11926 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 7.8544e+06 (at most 7e+06)

The drc check's deck item reads "ran 862 KLayout rules, density", and no
note says that the extra rules were left out, as run AI's did. Every part of the extra rules ended
with no marker, the fill rules MxFil.b among them, which had 389 markers
on run AI's GDS. The lock check was not applicable in the clone's folder,
and ``signoff lock`` passed in the working tree.

3 Figures
=========

Its main figures are given below beside run AI's.

======================================  ====================  ====================
Figure                                  Run AI                Run AJ
======================================  ====================  ====================
Die                                     8.751 mm2             7.854 mm2
Utilization of the free core            51.6%                 62.1%
Setup, worst, ``func`` at slow          +0.088 ns             +0.170 ns
Hold, worst, fast corner                +0.065 ns             +0.124 ns
Setup, ``shift`` at slow                +20.9 ns              +20.7 ns
Storm record latency                    12,760 cycles         12,760 cycles
Coverage, lines and branches            99.5%, 99.1%          99.5%, 99.1%
Mutants, all and control                93%, 85%              93%, 85%
Storm power, typical                    91.5 mW               93.6 mW
Static IR at storm power                0.451%, 0.317%        0.661%, 0.666%
Placed cells                            171,959               178,823
Cell area                               2.943 mm2             3.006 mm2
Metal2 after fill                       36.7%                 39.9%
DRC, extra rules                        not run               0 markers
======================================  ====================  ====================

The storm power rose by 2.1 mW with 6,864 more cells. The static IR drop
rose from 0.45% to 0.66%, inside the 1.6% limit, and its cause was not
analysed.

The ECO stage read +0.159 ns of setup at slow and +0.129 ns of hold at
fast, so its figures were 0.011 ns below and 0.003 ns above the sign-off's.
With its fill bound it read +0.087 ns of setup. The fill brought Metal2 to
39.9% of the die (window minimum 35.6%) and every other layer over its
minimum. ``check-views`` found no arc off at any corner (worst 1.0%), and
``check-clock`` SRAM leads of 0.362 to 0.459 ns with skews of 0.151 ns
(``clk_core``) and 0.009 ns (``clk_reg``). Global routing left the two
overflow edges of run G3 (``flow_overflow`` in ``signoff/pending``), and
detailed routing no violation.

``make check-power`` read the sign-off's IR results at 1.25 times the
storm power: 0.826% (VDD) and 0.832% (VSS) against 2%, with the worst
current density at 43% of its DC limit on a Metal1 rail of ``VDD``.

4 Memory and time
=================

The run took 3 hours 59 minutes, from 16:43 to 20:42. The build and the
project's own checks took 39 minutes, and the sign-off run 3 hours 20
minutes, of which its drc check with the extra rules ran 34 minutes past
all the other checks (11,926 s in all). Memory in use on the
machine, sampled every 30 seconds, peaked at 45.0 GB of 48 at 18:41, while
its drc, rtl, gatesim, mutants and routing checks ran together. Until
17:21, a drc check with the extra rules on run AI's GDS ran beside the
build and the project's checks (about 21 GB), and it ended before the
sign-off run started. A CI run of the
following commit started at 20:26, during the last 16 minutes of the drc
check.

5 Not checked
=============

* The SRAM layouts are black boxes to the sign-off's DRC and LVS, as
  before. ``make check-sram-drc`` finds 8 off-grid Metal1 pin shapes in
  each (``runs/sram_drc.rst``).
* The ``drc-extra`` item was stopped, as section 2 says. The extra rules
  ran within the sign-off run.
* The density fill's coupling is not in the sign-off's parasitics. The
  ECO stage's fill bound (+0.087 ns) is its only estimate.
* The commit after the release moves the extra rules into the whole run.
  It changes no input of the layout, and its ``make signoff`` was not run.
