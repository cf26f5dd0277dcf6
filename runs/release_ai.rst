.. ==========================================================================
.. release_ai.rst   Runs AG, AH and AI: make signoff after the placement fix
.. ==========================================================================

==================================================
Release runs AG, AH and AI, make signoff
==================================================

1 Runs
======

Three runs of ``make signoff`` followed the placement fix of runs Q1 to Q3
(``runs/closure_place.rst``). Each found the next miss, which was fixed at
its cause before the next run, as the table below shows.

=====  ========  ==========================  ==============================================
Run    Commit    Where                       Ended
=====  ========  ==========================  ==============================================
AG     a7b0c88   fresh clone, empty build    stopped by hand after the project's own checks:
                                             ``check-clock`` failed
AH     9fdc006   fresh clone, empty build    stopped by hand 35 minutes into the sign-off
                                             run: the electrical check failed
AI     92f948f   working build of run Q5     SIGNOFF OPEN, the outline goal alone open
=====  ========  ==========================  ==============================================

Runs AG and AH had an empty ``HOME`` and an empty build folder, on 15
cores and 48 GB. Run AI ran in the build folder of run Q5, whose stages
from synthesis to the ECO stage were made from the same content as
commit 92f948f (the make rules compare the content of every input), so
``make signoff`` rebuilt only the filled GDS and the views and then ran
every check. CI of commit 92f948f in a fresh clone rebuilt the layout to
the ECO stage from empty folders; its comparison with run AI is in
section 5.

2 Run AG
========

Run AG rebuilt run Q2's layout byte for byte (its routed DEF equals
Q2's) and passed ``flow-check`` with the placed slack and overflow rows
removed from ``signoff/pending``. ``make check-clock`` failed::

    FAIL   SRAM clocks early of their registers     0.335 to 0.501 ns, mean 0.446 (0.3 to 0.5),
           1 outside, first u_peak_select.u_list_bank0.u_macro 0.501

The clock tree stage had reported the same lead. Run AG was stopped before
its sign-off run, and run Q4 added the trim of the SRAM clocks
(``runs/closure_place.rst``, section 5). Its other items passed: build,
``check-floorplan``, ``flow-check``, ``check-layout``, both gate
simulations, ``equiv`` and ``check-views``. CI of commit a7b0c88 failed
on the same clock check.

3 Run AH
========

Run AH rebuilt run Q4's layout byte for byte. All of the project's own
checks passed, ``check-clock`` with leads of 0.335 to 0.476 ns, and
``check-views`` with no arc off (worst 0.9% at the slow corner). Its
sign-off run gave the lines below before it was stopped::

    PASS  structure    7 of 7 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 668 s
    FAIL  electrical   17 of 19 items passed, 966 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst
              g_carrier[6].u_port.u_sram_branch1.u_macro/A_BM[5] 0.6297 ns (at most 0.5952)
    PASS  slack        42 of 42 items passed, 980 s
    PASS  macros       11 of 11 items passed, 1440 s
    PASS  sdc          21 of 21 items passed, 2124 s

Design, size, bench, placement, antenna, crossings, coverage, grid,
parasitics, corners, exceptions, constrained and clocks passed as well.
The slew miss came from a tree of buffers on a tie net, which the flow's
timing treats as constant (``runs/closure_place.rst``, section 6). Run AH
was stopped there, since its layout could no longer be the release, and
run Q5 took the trees out. Its DRC, LVS, IR, power, rtl, gate simulation
and mutant checks did not run.

The sign-off's drc check alone, with the kit's extra rules switched on in
a copy of the configuration, ran for 48 minutes on run AG's GDS and was
stopped to run on run AH's GDS instead, which was stopped after 33
minutes, because its 24 GB beside the sign-off run left too little
memory. No result of either stands.

4 Run AI
========

Run AI started at 10:25 and its sign-off run took 124 minutes, of which
the routing check took the last 26. The project's own items and the
sign-off run ended as below (``build/signoff/lahr_rad_summary.txt``)::

    build            pass
    check-floorplan  pass
    flow-check       pass
    check-layout     pass
    check-clock      pass
    gatesim-scan     pass
    gatesim-xprop    pass
    equiv            pass
    check-views      pass
    check-sram-drc   open     listed as sram_drc in signoff/pending
    sign-off         open     SIGNOFF OPEN lahr_rad (not signed off): 27 passed; open: goals;
                              not applicable: lock, frozen, rebuilt, levels, faults, record,
                              rows of signoff/pending

The lock check was not applicable in that folder, which holds no copy of
the locked limits to compare with; ``signoff lock`` passed in the working
tree. The sign-off lines of the checks that took longest were::

    PASS  electrical   19 of 19 items passed, 1166 s
    PASS  slack        42 of 42 items passed, 1175 s
    PASS  ir           2 of 2 items passed, 4756 s
    PASS  lvs          11 of 11 items passed, 4836 s
    PASS  rtl          7 of 7 items passed, 5113 s
            note: not a full proof: 1535 of 77074 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 5674 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a
              design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 5898 s
    PASS  routing      6 of 6 items passed, 7435 s

Its main figures are given below beside run AE's.

======================================  ====================  ====================
Figure                                  Run AE                Run AI
======================================  ====================  ====================
Setup, worst, ``func`` at slow          +0.063 ns             +0.088 ns
Hold, worst (``func``, fast)            +0.069 ns             +0.065 ns
Setup, ``shift`` at slow                +19.8 ns              +20.9 ns
Storm record latency                    12,760 cycles         12,760 cycles
Coverage, lines and branches            99.5%, 99.1%          99.5%, 99.1%
Mutants, all and control                93%, 85%              93%, 85%
Storm power, typical                    94.0 mW               91.5 mW
Static IR at storm power                0.468%, 0.358%        0.451%, 0.317%
Placed cells                            179,503               171,959
Cell area                               3.031 mm2             2.943 mm2
Electrical                              2 pins over slew      clean
Equiv, structure, rtl                   failed                passed
======================================  ====================  ====================

The layout figures of run AI are those of run Q5 (``runs/closure_place.rst``,
section 6): placed +0.156 ns, global routing +0.360 ns with no overflow,
routed +0.230 ns setup and +0.100 ns hold, and +0.176 ns setup with the
fill in. The fill brought Metal2 to 36.7% of the die. ``check-views``
found no arc off at any corner (worst 0.8%), and ``check-clock`` SRAM
leads of 0.336 to 0.477 ns with skews of 0.143 ns (``clk_core``) and
0.015 ns (``clk_reg``).

``make check-power`` read the sign-off's IR results at 1.25 times the
storm power: 0.563% (VDD) and 0.396% (VSS) against 2%, with the worst
current density at 40% of its DC limit, on a Metal1 rail of ``VDD``.
``make signoff`` ended "make signoff: NOT SIGNED OFF, 10 of 12 items
pass", the two open items being the SRAM DRC check and the sign-off run,
both on ``signoff/pending``.

5 Not checked
=============

* Run AI is not a build from empty folders. CI of commit 92f948f in a fresh
  clone (empty ``HOME`` and build folder) rebuilt synthesis and every layout
  stage to the ECO stage in 28 minutes ("ci: 12 passed, 0 failed, 0 open
  and listed"), and its routed DEF is byte for byte run AI's. The filled
  GDS, the views and the sign-off run were not made from empty folders.
* The sign-off setup path (+0.088 ns against the flow's +0.230 ns after
  routing) was not read.
* The kit's extra DRC rules did not run (section 3), and the sign-off DRC
  treats the SRAMs as black boxes (``runs/sram_drc.rst``).
* Runs AG and AH did not complete their sign-off runs, so their figures
  stand only as quoted above.
