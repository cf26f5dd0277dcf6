.. ==========================================================================
.. release_ak.rst   Run AK: training sequence, timing metrics, clock skew
.. ==========================================================================

=====================================================
Release run AK, training sequence and clock-pin skew
=====================================================

1 Changes
=========

Release 1.2 had two faults in its function and two checks that were
weaker than they claimed. Their fixes change the RTL, the constraints and
the equivalence proof, so the block was laid out and signed off again as
run AK.

**Training reference.** The correlator window and the estimator used the
specification's mistyped copy of the extended training sequence, whose
bits repeat ``1 0 0 1 1 1 0 1 0 0`` three times and differ from ETSI
EN 300 392-2, clause 9, from bit 11 on. In pi/4 units the block used
``0 3 0 3 4 3 6 3 6 7 6 1 6 1 2`` in place of
``0 3 0 3 4 5 2 1 0 3 0 3 4 5 2``. The model and the cases carried the
same copy, so the bench agreed with the RTL. The specification, the
window's sign and swap combinations, the estimator's phase table, the
model and the cases now carry the standard's bits. The bench's training
case sends 24 clean bursts built from the standard's bits, with the bits
typed in the generator apart from the model's, and holds each first record
to the burst as drawn. On the old RTL 19 of the 24 bursts made no record
and the other 5 were 79 to 240 T/16 off with 69 to 79 wrong dibits; on the
new RTL every burst is timed within 1 T/16 with no dibit error.

**Timing metrics.** The estimator squared each timing sum after a fixed
shift of 6 bits, so small bursts kept few bits of their metrics, and the
fine timing came out one or two steps off. The sums are now shifted by the
fewest places (0 to 3) that fit the multiplier, and the specification
states the sqrt(2) weighting of diagonal reference symbols that the sums
keep. The bench's timing case holds 72 first records, at ``SHIFT`` 0 to 8,
to the rounding of exact metrics computed from the stored samples. The old
RTL missed 15 of them (14 by one step, one by two), the new one none. An
estimate still takes 307 to 308 cycles.

**Clock-pin skew.** The constraints timed every transfer between
``clk_core`` and ``clk_reg`` with the two clock pins exactly aligned. Both
modes now add 0.15 ns to the setup and hold uncertainty of those transfers
in each direction, and the integration notes (section 2) ask the chip for
that tolerance.

**Equivalence.** The proof of the synthesized netlist against the RTL let
an x of the reference match any value, for a read past the end of an array
that an earlier change had removed. It now leaves x free.

**Bench accuracy rule.** With the regenerated cases two first records fell
outside the case generator's own accuracy rule, which held a record to its
drawn burst beyond the specification's promise, and both agreed with the
model. The generator now holds timing to the burst within the window's
range for the ``SHIFT`` in use and gain, frequency and dibits for a lone
burst from 30 dB over the noise, as the specification promises them
(``doc/verification.rst``, section 3).

2 Skew trial
============

The skew constraints were first laid out with the RTL of release 1.2
(run SK1, commit fb2888f with the new constraints), to see whether the
flow repairs the transfers to the tolerance unchanged. It did. The ECO
stage read +0.148 ns of setup at slow and +0.104 ns of hold at fast with
177,815 cells, against +0.159 ns, +0.129 ns and 178,823 cells in run AJ,
and ``make report-transfers`` gave the transfers below. The flow was not
changed for run AK.

===========================  ================  ================
Transfer (run SK1)           Setup, slow (ns)  Hold, fast (ns)
===========================  ================  ================
``clk_core`` to ``clk_reg``  +0.325            +0.204
``clk_reg`` to ``clk_core``  +2.300            +0.347
===========================  ================  ================

3 Run
=====

Run AK is ``make signoff`` of commit 7f33ab4 in a fresh clone, with an
empty ``HOME`` and an empty build folder, on 15 cores and 48 GB. It started
at 05:58, and a CI run of the same commit in a clone of its own ran beside
its build for 37 minutes. The build and the project's own checks took
44 minutes, 18 of them in the SRAM DRC check, and the run ended at 10:56,
after 4 hours 58 minutes. The items ended as below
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

    PASS  gatesim      24 of 24 items passed, 5156 s
    PASS  rtl          7 of 7 items passed, 6708 s
            note: not a full proof: 1570 of 77116 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 7500 s
    PASS  routing      6 of 6 items passed, 10292 s
    PASS  mutants      2 of 2 items passed, 10881 s
    PASS  drc          3 of 3 items passed, 15248 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 7.8544e+06 (at most 7e+06)

The drc check ran the main rules, the density rules and the kit's extra
rules in six parts, and every part ended with no marker. Its last part of
the extra rules ran from 09:21 to about 10:51, so the drc check took
15,248 s against 11,926 s in run AJ. ``make check-power`` read the
sign-off's IR results at 1.25 times the storm power: 0.885% (VDD) and
0.857% (VSS) against 2%, with the worst current density at 36% of its DC
limit on a Metal1 rail of ``VDD``.

The SRAM DRC item stays open as before: the sign-off's drc check again
notes the kit's SRAMs as black boxes. ``signoff help decks`` of version
1.6d states that the kit's macros are black boxes, so the ``tool:`` row
stays.

4 Transfers between the domains
===============================

``make report-transfers`` timed the routed netlist in ``func`` with the
views' parasitics of each corner, which carry the sign-off's corner
scaling. The worst transfer of each direction is given below. Every figure
includes the inter-clock uncertainty of 0.20 ns for hold (0.15 ns of skew)
and 0.613 ns or 0.3815 ns for setup.

========  ===========================  ==========  ==========  ===============================
Corner    Transfer                     Setup (ns)  Hold (ns)   Worst hold end
========  ===========================  ==========  ==========  ===============================
slow      ``clk_core`` to ``clk_reg``      +1.064      +0.448  ``u_regs.irq_status[0]/D``
slow      ``clk_reg`` to ``clk_core``      +1.371      +1.921  ``u_scheduler.g_carrier[7].copy_max_cancel[2]/D``
typical   ``clk_core`` to ``clk_reg``      +3.523      +0.230  ``u_regs.s_axil_rdata[13]/D``
typical   ``clk_reg`` to ``clk_core``      +3.726      +1.049  ``u_scheduler.g_carrier[7].copy_max_cancel[2]/D``
fast      ``clk_core`` to ``clk_reg``      +4.781      +0.069  ``u_regs.s_axil_rdata[13]/D``
fast      ``clk_reg`` to ``clk_core``      +4.968      +0.610  ``u_scheduler.g_carrier[7].copy_max_cancel[2]/D``
========  ===========================  ==========  ==========  ===============================

The worst hold of the whole block at the fast corner is such a transfer,
from ``u_regs.counter[685]`` to ``u_regs.s_axil_rdata[13]``: +0.069 ns
in ``make report-transfers`` and +0.063 ns in the sign-off's slack check,
with the 0.15 ns of skew already taken off. A chip skew beyond the
tolerance would come off these figures.

5 Figures
=========

Its main figures are given below beside run AJ's.

======================================  ====================  ====================
Figure                                  Run AJ                Run AK
======================================  ====================  ====================
Die                                     7.854 mm2             7.854 mm2
Utilization of the free core            62.1%                 61.4%
Setup, worst, ``func`` at slow          +0.170 ns             +0.267 ns
Hold, worst, fast corner                +0.124 ns             +0.063 ns
Setup, ``shift`` at slow                +20.7 ns              +20.9 ns
ECO stage setup and hold                +0.159, +0.129 ns     +0.176, +0.069 ns
Storm record latency                    12,760 cycles         12,763 cycles
Mutants, all and control                93%, 85%              93%, 80%
Storm power, typical                    93.6 mW               92.7 mW
Static IR at storm power                0.661%, 0.666%        0.708%, 0.69%
IR at 1.25 times, ``check-power``       0.826%, 0.832%        0.885%, 0.857%
DRC, extra rules                        0 markers             0 markers
Synthesized cells                       145,218               146,007
Placed cells                            178,823               174,954
Cell area                               3.006 mm2             2.979 mm2
Metal2 after fill                       39.9%                 39.8%
Global-route overflow                   2 edges               1 edge
======================================  ====================  ====================

The worst hold fell from +0.124 ns to +0.063 ns because the transfers
between the domains now carry 0.15 ns of skew, and the worst hold end is
such a transfer. Setup at sign-off came out 0.091 ns better than the ECO
stage read, inside the flow's margin. The synthesized netlist grew by 789
cells (the estimator's wider timing sums, less the correlator window's
simpler combinations), and the routed layout has 3,869 fewer cells than run
AJ's. Coverage reached 99.6% of lines and 98.9% of branches. The
regenerator's command update mutant is a new
survivor of the control draw (``doc/verification.rst``, section 2).

6 Memory and time
=================

Memory in use on the machine, sampled every 30 seconds, peaked at 45.7 GB
of 48 at 08:23, while the sign-off's drc, rtl, gatesim, mutants and
routing checks ran together. The CI run beside the build ended at 06:35,
before the sign-off run started. The build and the project's own checks
took 44 minutes, 18 of them in the SRAM DRC check.

7 Not checked
=============

* The SRAM layouts are black boxes to the sign-off's DRC and LVS, as
  before. ``make check-sram-drc`` finds 8 off-grid Metal1 pin shapes in
  each (``runs/sram_drc.rst``).
* The density fill's coupling is not in the sign-off's parasitics. The
  ECO stage's fill bound (+0.099 ns of setup, +0.068 ns of hold) is its
  only estimate.
* The transfers between the domains were reported in ``func`` only.
  ``shift`` carries the same skew in its constraints, and the sign-off's
  slack check holds it there, but no figure of its transfers was taken.
* The regenerator's command update mutant survived and has no test yet
  (``doc/verification.rst``, section 2).
* The timing case does not reach every ``SHIFT``'s whole range of the
  specification's amplitude table (``doc/verification.rst``, section 1).
