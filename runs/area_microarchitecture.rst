.. ==========================================================================
.. area_microarchitecture.rst   Runs U1 and U2: registers cut from the RTL
.. ==========================================================================

==========================================
Register storage cut from the RTL, U1, U2
==========================================

1 Changes
=========

The outline of 7 mm2 leaves room for about 2.60 mm2 of final standard cells
at 62% of the free core, where run AB has 3.43 mm2 (57.1% of 6.004 mm2).
Registers are about half of the cell area, so this attempt removes register
storage that no later stage reads or that a shared register can hold. Three
changes were made, each written into the specification or the unit
interfaces before the RTL:

* The peak selector keeps only the head entry of each search (34 registers)
  in place of a sorted list of 32 entries (1,088 registers, with a 24-bit
  compare and a 34-bit multiplexer per entry). The estimator reads only
  the head, and every cancellation is followed by a new search, so the other
  31 entries were written to the list bank and never read. The count is kept
  as before and still goes into the record. The write phase is one cycle in
  place of 32, so a search is 31 cycles shorter.
* Each buffer port holds engine returns and subtract results in one 128-bit
  data register in place of ``rd_data`` and ``result_data``. The scheduler
  never runs an engine read and a subtract pass of one carrier at once, so
  the two never hold data together. ``rd_data`` is the register gated by
  ``rd_valid``, which keeps the returns 0 outside ``rd_valid`` for the OR
  of the engine buses. The read to write-back distance stays at 3 edges.
* The estimator's ``result_dibits`` is its decision shift register (204
  bits and two 0 bits) in place of a 206-bit copy. It holds from
  ``estimate_done`` until the next estimate's first decision, which comes
  after the record FIFO has written the record and after ``regen_start``,
  because the scheduler starts no estimate while a result waits for a
  regenerator slot.

Besides these, the peak selector no longer reads its stage arrays past
their end while idle: the pair step returns to 0 after the last pair, and
the reads go through rows padded to a power of two, so synthesis no longer
warns of a read past the end.

A fourth change was written and dropped before it was simulated. Writing
the subtract result straight from the capture register to the SRAM, without
a result register, moves the write-back to edge 2. A pass alternates reads and
write-backs with a period of 2 cycles, so an even read to write-back distance
collides with the next read, and the pass would slow to one word in 3 cycles.

2 Synthesis by unit, U1
=======================

Run U1 is ``make synth`` and ``make units`` at commit e38d262, against the
same synthesis commands on a clone at commit acfb80b (run AB's RTL). The flat netlist is given first.

==============================  ================  ================
Figure                          acfb80b (AB)      e38d262 (U1)
==============================  ================  ================
Cells                           151,598           145,238
Registers                       26,235            23,935
Standard-cell area              2.478 mm2         2.334 mm2
Worst slack, ideal clocks       -1.637 ns         -1.887 ns
==============================  ================  ================

The standard cells of each unit, from the build with the units kept, are
given below, with the SRAMs left out of the area.

===================  ========  ========  ==========  ==========  =====  =====
Unit                 Cells     Cells     um2 x 1000  um2 x 1000  Regs   Regs
                     before    after     before      after       before after
===================  ========  ========  ==========  ==========  =====  =====
Buffer ports (8)     24,739    25,253    477.3       445.0       6,208  5,176
Regenerator          33,343    33,777    407.4       411.8       2,282  2,282
Estimator            26,799    26,840    382.3       374.5       3,332  3,124
Peak selector        14,041    8,341     317.7       224.6       4,769  3,709
Correlator lanes     20,426    20,690    283.8       286.0       2,016  2,016
Correlator window    14,600    14,621    264.2       265.8       3,095  3,095
Ingest               4,599     4,658     126.4       126.5       2,081  2,081
Registers            5,413     5,464     85.5        86.1        922    922
Scheduler            3,077     3,101     75.0        75.2        1,134  1,134
Other                4,554     4,626     58.2        58.4        396    394
Total                151,591   147,371   2,477.7     2,353.9     26,235 23,933
===================  ========  ========  ==========  ==========  =====  =====

The peak selector saves 93,000 um2, the buffer ports 32,000 um2 and the
estimator 8,000 um2. The buffer ports gain about 500 cells, which are the
gates of ``rd_data``, but each gate is far smaller than the flop that it
replaces. Units whose RTL did not change move by up to 1.3% between the two
builds (the regenerator by 434 cells), so differences of that size are not
caused by these changes.

3 Layout, U2
============

Run U2 is ``NUM_CORES=4 make route`` from the netlist of U1 with run AB's
floorplan, scripts and settings, in 10 minutes beside other runs. The
figures are given below against run AB.

==============================  ================  ================
Figure                          Run AB            Run U2
==============================  ================  ================
Cells after routing             193,232           187,692
Cell area after routing         3.287 mm2         3.111 mm2
Final cells with decap          3.43 mm2          3.245 mm2
Utilization of the free core    57.1%             54.0%
Placed slack, ``func``          -0.240 ns         -1.070 ns
Setup, slow, after routing      +0.288 ns         +0.318 ns
Hold, fast                      +0.100 ns         +0.100 ns
Global-route overflow           0                 3
Router violations               0                 0
Skew, ``clk_core``              0.237 ns          0.197 ns
SRAM clocks early               0.318 to 0.414    0.328 to 0.456
==============================  ================  ================

``make check-layout`` on U2 reads::

    cells 3.2452 mm2 (187692 logic 3.1114, 10596 decap 0.1338), 233013 fillers and gap decap left out
    pass   utilization of the free core             54.0% (sized for 62%, limit 70%)
    pass   flops within 200 um of a spare flop      0 of 23935 beyond, farthest 187 um

``make check-layout`` and ``make check-clock`` pass on U2. The final cells
fall by 0.18 mm2 (5.3%) to 3.245 mm2, which is still 0.64 mm2 above the
2.60 mm2 that the 7 mm2 outline allows. At the growth of about 1.39 from
synthesis to layout, synthesis must still lose about 0.47 mm2.

4 Verification
==============

The bench passed 11 of 11 runs after each RTL commit, and the storm record
latency fell from 13,019 to 12,760 cycles, 259 cycles for 40 searches that
are each 31 cycles shorter on the longest chain. The case generator, run
again on the changed model (82 seconds), wrote all 22 case files byte for
byte as they are committed, because the records depend only on the head.

The sign-off command's ``design,bench,coverage,mutants`` took 11.5 minutes
on commit 5c14077 and 15 minutes on commit e38d262, beside the layout run
and other engineers' runs. Both passed, and both gave the mutant figures
below. The coverage figures are those of commit 06a268c, where e38d262
gave 99.5% of lines and 99.0% of branches.

==============================  ================  ================
Check                           Run AC            This attempt
==============================  ================  ================
Mutants, all modules            27 of 30          28 of 30
Mutants, control                16 of 20          17 of 20
Coverage, lines                 99.4%             99.5%
Coverage, branches              98.8%             99.1%
Storm record latency            13,019 cycles     12,760 cycles
==============================  ================  ================

None of the five survivors lies in the changed code. They are run AC's two
of the draw over all modules (a regenerator saturation constant and an
estimator filter tap index) and three of its four control survivors (the
ingest round robin pointer, regenerator slot 0's done flag and the
correlator window's half select). Run AC's fourth, the metric compare of
list entry 22, is gone with the list. The mutants drawn in the changed code
(the buffer port's write-back and engine grants, its SRAM write data select
and reduce select, the estimator's decision register) were all caught.

Coverage left one branch of the new write phase unreached (staying in the
write phase, which always ends after one cycle). Commit 06a268c removes it, and
its bench and coverage passed (6.4 minutes). Its mutants were not run again
and its netlist was not built, because the branch could never be taken and
the logic is the same.

5 Failed and unchecked
======================

Two layout bars of the flow check and two items of the floorplan and scan
check fail on U2, so CI would fail:

* The placed ``clk_core`` slack in ``func`` is -1.070 ns against the bar
  of -0.39 ns, on a regenerator path from ``tap_phase_0`` to
  ``shaped_i_1`` of datapath 2, about 20 levels of logic. The regenerator's
  RTL is unchanged. Its flat synthesis is the worst unit in both netlists
  (-1.637 ns at acfb80b, -1.887 ns at e38d262, both at
  ``rotator_sin[8]``), and the new netlist places it worse. After the
  clock tree's repair the setup slack is +0.261 ns.
* Global routing ends with an overflow of 3 (run AB 0), in the channels of
  carriers 4, 5 and 6 of the south row, on nets of ``capture_data`` and the
  shared data register, which now feeds both the SRAM write data and the
  engine bus. Detailed routing ends with no violation.
* ``make check-floorplan``, which rebuilt synthesis and placement at
  commit 06a268c with figures equal to U2's, reports that chain 11 does not
  reach ``scan_out[11]`` and that 151 scan flops are left out. The chain is
  stitched from ``u_estimator.held_valid`` to ``held_word[35]``, but
  placement's repair has put the ``SCD`` pin at a leaf of a buffer tree of
  15 levels (6 inverters) on ``held_valid``, and the check follows at most
  12 levels. The 151 flops are the rest of chain 11 behind that pin. The
  chain itself is whole: ``make gatesim-scan`` on the routed netlist
  shifts through all 16 chains (chain 11 with 1,590 flops) and passes. A
  fix belongs in the check's depth or in the repair of that net, both
  outside this attempt.

The layout that ``make check-floorplan`` and ``make gatesim-scan`` rebuilt
at commit 06a268c routed with every figure of U2's (187,692 cells,
+0.318 ns, overflow 3). On it ``make gatesim-xprop`` passed (control
outputs known for 400 cycles after reset) and ``make equiv`` proved both
the synthesized netlist equal to the RTL and the routed netlist equal to
the synthesized one. Not run: the gate-level bench, early sign-off, the GDS
and sign-off timing with extracted parasitics.

6 Further candidates
====================

Each list bank now holds 8 of its 256 words, so the peak selector's stage
store (2,304 metric and 288 bin registers) could be written into the free
words as the groups arrive and read once by the scan. A buffer port that
reads each word of a subtract pass before its samples arrive would subtract
from the capture register and need no ``inflight_samples`` (128 registers a
port), at the cost of new pass control. Neither was tried.
