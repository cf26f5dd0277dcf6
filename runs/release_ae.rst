.. ==========================================================================
.. release_ae.rst   Run AE: make signoff from a fresh clone
.. ==========================================================================

=========================================
Release run AE, make signoff at ff2f575
=========================================

1 Run
=====

Run AE is ``make signoff`` at commit ff2f575, started in a fresh clone with
an empty ``HOME`` and an empty build folder on 15 cores and 48 GB. It
rebuilt the block from the RTL through synthesis, the layout stages, the
ECO stage, the filled GDS and the hand-off views, ran the project's own
checks and the sign-off command's whole run (``-j 6 --record``), and then
the power check on that run's IR results. CI of the same commit, in another
fresh clone beside it, ended "ci: 12 passed, 0 failed, 0 open and listed"
in 28 minutes, and its routed DEF is byte for byte run AE's.

The run took 148 minutes and ended with the summary below
(``build/signoff/lahr_rad_summary.txt``)::

    build            pass
    check-floorplan  pass
    flow-check       pass
    check-layout     pass
    check-clock      pass
    gatesim-scan     pass
    gatesim-xprop    pass
    equiv            pass
    check-views      fail     FAIL: fast arcs against routed paths, slow arcs against routed paths, typical arcs against routed paths
    check-sram-drc   open     listed as sram_drc in signoff/pending
    sign-off         fail     SIGNOFF FAIL lahr_rad (not signed off): 23 passed; failed: equiv, rtl, structure, electrical; open: goals; ...
    check-power      pass
    make signoff: NOT SIGNED OFF, 9 of 12 items pass

The ``flow-check`` item passes with the placed slack and the global-route
overflow listed in ``signoff/pending``.

2 Layout
========

The die is 2,595.36 by 3,371.76 um (8.751 mm2), with the outline sized at
52% of the free core for run AD1's cells (``runs/closure_ad.rst``). The
layout figures at each stage are given below (slow corner for setup, fast
for hold, ``func``).

==================  ===========  ==========  ==========  =====================
Stage               Setup, ns    Hold, ns    Overflow    Other
==================  ===========  ==========  ==========  =====================
Placement           -4.317       before tree             open row
Clock tree          +0.330       +0.092
Global routing      +0.316       +0.081      1           open row
Detailed routing    +0.254       +0.100                  router violations 0
ECO stage           +0.254       +0.100                  nothing to repair
ECO, fill bound     +0.203       +0.098
==================  ===========  ==========  ==========  =====================

The block has 179,503 cells, and its final standard cells take 3.031 mm2
of logic and 53.0% of the free core. The fill brought every layer to its
density (Metal2 from 17.7% to 36.6% of the die).

3 Sign-off
==========

The sign-off command's whole run ended with the lines below::

    FAIL  structure    6 of 7 items passed, 141 s
    FAIL  electrical   17 of 19 items passed, 1193 s
    PASS  slack        42 of 42 items passed, 1208 s
    FAIL  equiv        4 of 6 items passed, 2239 s
    PASS  ir           2 of 2 items passed, 5197 s
    PASS  drc          3 of 3 items passed, 5274 s
    PASS  lvs          11 of 11 items passed, 5584 s
    FAIL  rtl          4 of 6 items passed, 5955 s
    PASS  mutants      2 of 2 items passed, 6065 s
    figures: bench_record_latency_cycles=12760 synth_cells=1.4522e+05 die_area_um2=8.7509e+06 ... power_mw=94.027 setup_slack_ns=0.063181 hold_slack_ns=0.068883
    SIGNOFF FAIL lahr_rad (not signed off): 23 passed; failed: equiv, rtl, structure, electrical; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Its main figures are given below.

======================================  ==========================================
Figure                                  Run AE
======================================  ==========================================
Setup, worst, ``func`` at slow          +0.063 ns
Hold, worst                             +0.069 ns
Setup, ``shift`` at slow                +19.8 ns
Storm record latency                    12,760 cycles
Coverage, lines and branches            99.5%, 99.1%
Mutants, all and control                93%, 85%
Storm power, typical                    94.0 mW
Static IR at storm power                0.468% VDD, 0.358% VSS
IR at 1.25 times storm power            0.584% VDD, 0.448% VSS (``check-power``)
Current density, worst                  34% of the DC limit (a Metal1 rail)
DRC, antennas, LVS                      0, 0, clean
Synthesized cells                       145,218
======================================  ==========================================

The setup at sign-off (+0.063 ns) is 0.19 ns below the flow's own figure
after routing (+0.254 ns). The path was not read in this record.

4 Misses and their fixes
========================

Three faults of run AE are fixed in commits after ff2f575. No ``make
signoff`` has run on those commits yet.

* The view check failed at every corner: 131 (slow), 132 (typical) and
  182 (fast) of 432 arcs were off by more than 5% or 20 ps, the worst the
  setup of ``rst_reg_n`` (model -2.936 ns, routed path +1.002 ns at slow).
  The views' sessions kept both modes that the layout's sessions define,
  so the models and the routed reference took ``shift`` arcs. With each
  view session reading its own constraints, one mode a session (commit
  d6af440), the views written on run AE's routed database pass the view
  check with no arc off (worst 1.1%, ``m_axis_tdata[35]``). Those views are
  not the ones that run AE wrote.
* The sign-off structure and equiv checks failed on one net. Synthesis
  ties all 16 ``scan_out`` ports to one constant net named ``scan_out[0]``,
  and after the chains took the ports that net kept the name while driving
  2,589 tied pins. The sign-off read it as the port's net: ``scan_out[0]``
  with two drivers, and 8 registers and 176 SRAM inputs whose next states
  differ from the synthesized netlist. Scan stitching now renames such a
  net (commit 178a04d).
* The sign-off electrical check found two pins over the slew limit at slow
  (2.582 and 2.552 ns against 2.507 ns), where the flow's own extraction
  kept them under it, because the sign-off takes 1.12 times the extracted
  capacitance as its maximum RC. The ECO stage now repairs slew and
  capacitance with a 12% slew margin every time (commit ee1c980).

Run AF is ``make final`` at commit ee1c980 in the working build, with the
sign-off command's structure, equiv and electrical checks on its layout
(``--only``, its own output folder), and then its rtl check. All four
passed: structure 7 of 7, equiv 6 of 6, electrical 19 of 19 and rtl 7 of 7,
with 1,545 of 77,074 compare points of the rtl check resting on 20,000
random cycles, as its note says. Its ECO stage added 2 buffers and
resized 1 cell, which took setup after routing from +0.254 to +0.218 ns.
Its other stages are run AE's, figure for figure.
