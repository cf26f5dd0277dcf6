.. ==========================================================================
.. release_al.rst   Run AL: release 1.4 from empty folders
.. ==========================================================================

=====================================
Release run AL
=====================================

1 Changes
=========

Run AL is ``make signoff`` of commit 81ac1eb, release 1.4. Against
release 1.3 (commit 7f33ab4, run AK) the commit adds the bench's timing
case over every ``SHIFT``'s whole amplitude range, three k-induction
proofs that surviving control mutants are equivalent
(``runs/regen_command_proof.rst``, ``runs/mutant_proofs.rst``), the
reference model's single-burst draws (``runs/promise_model.rst``) and the
specification's single-burst promise as the estimator's method meets it.
No input of the layout changed, so the run was made to give every figure
of the release from one run of one commit.

2 Run
=====

The run started at 15:46 in a fresh clone, with an empty ``HOME`` and an
empty build folder, on 15 cores and 48 GB. A CI run of the same commit in
a clone of its own ran beside it for 23 minutes and passed its 16 steps.
The build took 12 minutes and the project's own checks 6, 4 of them in
the SRAM DRC check. The sign-off run took 1 hour 30 minutes, and the run
ended at 17:35, after 1 hour 48 minutes. The items ended as below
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
    sign-off         open     SIGNOFF OPEN lahr_rad (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record, rows of signoff/pending
    check-power      pass
    make signoff: NOT SIGNED OFF, 11 of 13 items pass

The sign-off lines of the checks that took longest were::

    PASS  ir           2 of 2 items passed, 2287 s
    PASS  rtl          7 of 7 items passed, 2851 s
            note: not a full proof: 1570 of 77116 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 2930 s
    PASS  gatesim      24 of 24 items passed, 3600 s
    PASS  mutants      2 of 2 items passed, 4320 s
    PASS  drc          3 of 3 items passed, 5371 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 7.8544e+06 (at most 7e+06)

The drc check ran the main rules, the density rules and the kit's extra
rules, and ended with no marker. It took 5,371 s against 15,248 s in run
AK, and the cause of the difference was not looked into. The mutant check kept the six
survivors of run AK (0, 15, 90, 101, 105 and 107). The sign-off's drc
check again notes the kit's SRAMs as black boxes, and ``signoff help
decks`` of version 1.6d still states that the kit's macros are, so the
SRAM DRC item keeps its ``tool:`` row. ``make check-sram-drc`` found 16
markers in the two SRAM layouts, as in run SD1 (``runs/sram_drc.rst``).

3 Transfers between the domains
===============================

``make report-transfers`` now times ``shift`` as well as ``func``. Its
first version read the constraints before the clock tree counted, so the
port budgets fell back to the ideal clock. In ``shift`` that gave an input
port path (``rst_core_n`` into the register block) -1.903 ns of hold at
slow, which neither the flow nor the sign-off sees. Read as the flow reads
them behind the tree, the constraints give the figures below, from
``make report-transfers`` of commit a112b84 on run AL's views. The ``func``
figures equal run AK's.

=====  ========  ===========================  ==========  ==========
Mode   Corner    Transfer                     Setup (ns)  Hold (ns)
=====  ========  ===========================  ==========  ==========
func   slow      ``clk_core`` to ``clk_reg``      +1.064      +0.448
func   slow      ``clk_reg`` to ``clk_core``      +1.371      +1.921
func   fast      ``clk_core`` to ``clk_reg``      +4.781      +0.069
func   fast      ``clk_reg`` to ``clk_core``      +4.968      +0.610
shift  slow      ``clk_core`` to ``clk_reg``     +20.910      +0.448
shift  slow      ``clk_reg`` to ``clk_core``     +22.473      +1.921
shift  fast      ``clk_core`` to ``clk_reg``     +24.340      +0.069
shift  fast      ``clk_reg`` to ``clk_core``     +24.992      +0.610
=====  ========  ===========================  ==========  ==========

The worst hold of each mode is the same transfer, into
``u_regs.s_axil_rdata[13]`` at fast, with the 0.15 ns of clock-pin skew
already taken off.

4 Figures
=========

The layout stages gave the same figures as run AK's, and so did the
sign-off. The main figures are given below beside run AK's.

======================================  ====================  ====================
Figure                                  Run AK                Run AL
======================================  ====================  ====================
Setup, worst, ``func`` at slow          +0.267 ns             +0.267 ns
Hold, worst, fast corner                +0.063 ns             +0.063 ns
ECO stage setup and hold                +0.176, +0.069 ns     +0.176, +0.069 ns
Global-route overflow                   1 edge                1 edge
Synthesized cells                       146,007               146,007
Placed cells                            174,954               174,954
Cell area                               2.979 mm2             2.979 mm2
Storm record latency                    12,763 cycles         12,763 cycles
Coverage, lines and branches            99.6%, 98.9%          99.6%, 98.9%
Mutants, all and control                93%, 80%              93%, 80%
Storm power, typical                    92.7 mW               92.7 mW
Static IR at storm power                0.708%, 0.686%        0.708%, 0.686%
IR at 1.25 times, ``check-power``       0.885%, 0.857%        0.885%, 0.857%
DRC, extra rules                        0 markers             0 markers
======================================  ====================  ====================

The sign-off's recorded figures equal those of run AK, so
``runs/signoff.csv`` did not change.

5 Memory and time
=================

Memory in use on the machine, sampled every 30 seconds from 16:09, peaked
at 44.5 GB of 48 at 16:37, while the sign-off's checks ran together. The
first six minutes of the sign-off run were not sampled.

6 Not checked
=============

* The SRAM layouts are black boxes to the sign-off's DRC and LVS, as
  before. ``make check-sram-drc`` finds 8 off-grid Metal1 pin shapes in
  each (``runs/sram_drc.rst``).
* The density fill's coupling is not in the sign-off's parasitics. The
  ECO stage's fill bound (+0.099 ns of setup, +0.068 ns of hold) is its
  only estimate.
* The surviving mutants 0, 15 and 90 rest on simulation
  (``doc/verification.rst``, section 2).
