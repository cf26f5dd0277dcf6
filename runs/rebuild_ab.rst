.. ==========================================================================
.. rebuild_ab.rst   Run AB: rebuild, sign-off, antenna probe, overlap run
.. ==========================================================================

===================================================
Rebuild of run AA, sign-off and the overlap run, AB
===================================================

1 Runs
======

Run AB is made by ``make final`` from commit 665bc28 into an empty build
folder on a new machine of the same kind (15 cores, 48 GB). Its stage
inputs are run AA's, with only records and docs changed since. Run AC is
the sign-off command's whole run on the same layout at commit c3d168c, which
adds the bench's overlap run (section 3) and changes no RTL, constraint or
layout script.

Run AB took 10 minutes from synthesis to the routed database. Its routed
figures equal run AA's, as the table below shows.

==============================  ================  ================
Figure                          Run AA            Run AB
==============================  ================  ================
Cells after routing             193,232           193,232
Cell area                       3.287 mm2         3.287 mm2
Setup, slow, after routing      +0.288 ns         +0.288 ns
Hold, fast / slow               +0.100 / +0.227   +0.100 / +0.227
Router violations               0                 0
==============================  ================  ================

``make check-floorplan``, ``check-layout``, ``check-clock``, ``equiv``,
``gatesim-scan`` and ``gatesim-xprop`` passed on run AB (skew 0.237 ns
``clk_core`` and 0.009 ns ``clk_reg``; both equivalence proofs
EQUIVALENT; 16 chains, 26,235 scan flops, 2,255 shift cycles).

2 Sign-off of run AB
====================

The sign-off command's whole run (``-j 6 --record``) on run AB's layout
ended SIGNOFF PASS with 29 checks passed, in 140 minutes. It ran beside the
antenna probe of section 4 and a mutant run on four cores, and at its
deck step the machine had 2 GB of memory left, so the probe's process was
marked as the first for the out-of-memory killer; nothing was killed. Every
figure equals run AA's, and the 13 figures that it wrote to
``runs/signoff.csv`` left the file unchanged.

==============================  ==========================================
Check                           Run AB
==============================  ==========================================
Setup, slow, ``func``           +0.260 ns, carrier 6 branch 0 ``A_DOUT[5]``
                                to ``capture_data[5]``
Hold, fast                      +0.068 ns
Recovery, slow                  +1.536 ns
Static IR, VDD / VSS            0.425% / 0.317% at 91.3 mW
rtl                             24,672 of 26,235 registers proved, the
                                rest with 0 differences in 64 random runs
Mutants                         27 of 30, control 15 of 20
Coverage                        99.4% lines, 98.8% branches
Storm record latency            13,019 cycles
==============================  ==========================================

``make check-power`` on this run gives 0.531% (VDD) and 0.397% (VSS) at
1.25 times the storm power, with at most 31% of a DC current limit.

3 Overlap run and mutants
=========================

The mutant check of run AB left the same five control survivors as run AA.
One of them, carrier 6's half select in the scheduler loaded on the
inverted start condition, makes the carrier process the half just handed
over in place of the one it holds. No run handed a half over while the
carrier was still busy with the other, so it survived. The bench's new
run ``overlap`` sends every carrier's second subslot two carriers at a
time from carrier 7 down, so that carriers 7 and 6 get it before their
rescan of the first, and it fails if those two have already finished by
then. It checks all 16 records against the model. The mutant run on
commit ca9643d catches the mutant there (carrier 6 gives two records for
subslot 0 and none for subslot 1), and control mutants are caught at 80%
(16 of 20).

The four other control survivors and the three of the draw over all
modules are described in the README. None of them changed a port output
in any cycle of the 11 runs, except the ingest pointer bit, which moves
only the cycles of ``s_axis_tready`` within the order that the interface
specification leaves free, and the estimator's filter tap bit, which moves
branch 0's gain and frequency by a few LSB. These comparisons are
simulations, not proofs.

4 Antenna probe
===============

The stricter antenna deck that the sign-off command's notes give for this
kit (a diode that only a higher metal joins counts as no protection) was
run with KLayout on four threads on run AB's GDS, whose channel stacks
differ from run Z's, the last one probed. It read 102,573,239 polygons,
ended after its last rule (Ant.i) in 89 minutes and wrote a report of 31
rules with no marker.

5 Sign-off of run AC
====================

The sign-off command's whole run (``-j 6 --record``) at commit c3d168c on
run AB's layout ended SIGNOFF PASS with 29 checks passed, in 149 minutes;
CI ran beside it for its first 25 minutes. Timing, IR, rtl, DRC, LVS and
routing gave run AB's figures. The bench's checks gave the figures below,
and the 13 figures that the run wrote to ``runs/signoff.csv`` left the file
unchanged. ``make check-power`` on this run gives the figures of run AB's.

==============================  ==========================================
Check                           Run AC
==============================  ==========================================
Bench                           11 runs pass, 12.3 s together
Gate simulation                 22 of 22 (11 runs, two netlists)
Mutants                         27 of 30, control 16 of 20
Coverage                        99.4% lines, 98.8% branches
Storm record latency            13,019 cycles
Setup / hold                    +0.260 ns slow / +0.068 ns fast
==============================  ==========================================

6 What failed or went unchecked
===============================

* The overlap run catches its mutant only while carriers 7 and 6 are still
  busy with their first subslot when the second arrives. Its check of the
  status register holds only that they are busy, not by how much, and the
  other six carriers finish before their second subslot arrives.
* The claims that the regenerator's done flag and the correlator window's
  start condition change no output rest on reasoning and on simulation of
  the 11 runs, not on a proof.
* The outline (8.81 mm2) and the cell count (151,578 synthesized, 193,232
  routed) stay above the statement of work's 7 mm2 and about 105,000.
* The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
