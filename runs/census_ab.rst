.. ==========================================================================
.. census_ab.rst   Census of run AB: cells, area and registers
.. ==========================================================================

========================================
Census of run AB by unit and by stage
========================================

1 Runs
======

The census counts run AB's cells by unit and follows them from synthesis
to the routed layout. ``make units`` synthesized the RTL of commit 836bd02
once more with the unit hierarchy kept, at the default of 6 lanes, on two
cores. Make ran the flat synthesis again first, and its netlist is byte
for byte the one that sign-off run AC read (sha256 7e6e1d04...). The unit
report equals the one already in the build. ``scripts/census.py`` then read the unit report, the
flat synthesis report and the DEF of each layout stage of run AB. The
tables of sections 2 and 3 are its output. It stops when a cell falls in no
class, when its counts differ from the flow's own ``std_cells`` and
``std_cell_area`` at any stage, or when the routed registers differ from
the synthesized ones.

2 Cells by unit
===============

The hierarchical synthesis gives 151,571 standard cells and 2.4777 mm2,
7 cells and 0.0004 mm2 fewer than the flat netlist (151,578 cells,
2.4781 mm2, 26,235 registers). Each unit's cells and area are listed below
beside the plan's first estimate, with the SRAMs left out. "With scan" adds
the growth of the unit's own registers when they are swapped for scan flops.
Registers and clock gates are counted on the routed DEF by instance name,
which keeps the RTL hierarchy.

====================  =======  ======  =========  ============  =============  ===========  =======  =====
Unit                  Cells    mm2     With scan  Storage bits  Pipeline bits  Clock gates  Planned  Ratio
====================  =======  ======  =========  ============  =============  ===========  =======  =====
Ingest                4,599    0.1264  0.1565     1,536         537            32           3,000    1.5
Buffer ports (8)      24,723   0.4773  0.5675     2,560         3,648          64           9,000    2.7
Correlator window     14,600   0.2642  0.3091     1,856         1,239          3            6,000    2.4
Correlator lanes (6)  20,426   0.2838  0.3131     0             2,016          12           19,200   1.1
Peak selector         14,039   0.3177  0.3869     3,916         853            52           4,000    3.5
Estimator             26,799   0.3823  0.4307     1,320         2,012          2            14,000   1.9
Regenerator           33,343   0.4074  0.4405     552           1,730          12           30,000   1.1
Scheduler             3,077    0.0750  0.0915     864           270            34           2,000    1.5
Record path           1,353    0.0283  0.0340     192           200            5            2,000    0.7
Registers             5,413    0.0855  0.0989     800           122            0            3,000    1.8
Reset synchronisers   8        0.0003  0.0003     0             4              0
Top                   3,191    0.0296  0.0297     0             8              0
--------------------  -------  ------  ---------  ------------  -------------  -----------  -------  -----
Total                 151,571  2.4777  2.8586     13,596        12,639         216          92,200   1.6
====================  =======  ======  =========  ============  =============  ===========  =======  =====

Storage bits are the registers that hold data for many cycles, by a list of
register names in the script: the buffer ports' subtract and ingest word
buffers, ingest's packing and hold words, the correlator window, the peak
selector's metric store, candidate list, floors and cancelled bursts, the
estimator's read, filter and decision buffers, the regenerator's decisions
and shaping windows, the scheduler's per-carrier state and configuration
copies, the event counters and the record queue. Every other register is
counted as a pipeline or control bit. Storage takes 13,596 of the 26,235
registers (52%).

The plan sums to 92,200 cells at 6 lanes, and synthesis gives 1.64 times
that. Most of the gap lies in four units. The peak selector's metric store
(2,592 bits for 96 offsets) and its 32-entry list make it 3.5 times its
estimate. The buffer ports hold 320 storage bits each for the subtract pass
and the ingest word, besides 384 bits of capture, result and read data
registers. The correlator window holds 928 bits per branch. The estimator
keeps two 103-symbol decision buffers and a filter window per branch. The
lanes and the regenerator come within 11% of the plan.

3 Growth from synthesis to routing
==================================

Each stage's DEF is split into classes by instance name and master, and
the classes are given below for the routed layout and, by count, for every
stage. Synthesized logic is every cell whose name the floorplan's netlist
holds. Repair buffers are the cells that placement and the later stages add
to meet slew, fanout, capacitance and setup, with the logic that setup
repair rebuilds (names ``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``
and ``remap``). Port buffers are one buffer on every signal port. Ties
include 3,660 that hold the SRAMs' mask, delay and test inputs, 772 of the
spare clusters and 4 behind repair buffers. The gap decap and fill are the
cells laid into every gap of the rows before detailed routing. The flow's
cell count leaves out all decap and fill, and the final standard cells add
the decap back, as ``scripts/check_layout.py`` counts them.

================================  =======  ======  =========  =======  =======  =======  =======
Class                             Cells    mm2     floorplan  place    cts      grt      route
================================  =======  ======  =========  =======  =======  =======  =======
Synthesis                         151,578  2.4781
Synthesized logic                 143,466  2.7885  151,576    144,292  143,493  143,466  143,466
Repair buffers and rebuilt logic  28,234   0.2275  0          23,757   28,614   28,234   28,234
Port buffers                      217      0.0023  0          217      217      217      217
Hold buffers                      5,808    0.0609  0          0        3,564    5,508    5,808
Clock tree                        8,754    0.1405  0          0        8,754    8,754    8,754
Spares                            2,316    0.0350  0          2,316    2,316    2,316    2,316
Ties                              4,436    0.0322  2          4,436    4,436    4,436    4,436
Antenna diodes                    1        0.0000  0          0        0        0        1
Decap                             11,223   0.1418  0          11,068   11,068   11,090   11,223
Gap decap and fill                220,593  1.8922  0          0        0        0        220,593
Filler                            375      0.0010  0          0        0        0        375
--------------------------------  -------  ------  ---------  -------  -------  -------  -------
Flow's cell count                 193,232  3.2869  151,578    175,018  191,394  192,931  193,232
--------------------------------  -------  ------  ---------  -------  -------  -------  -------
Final standard cells              204,455  3.4287  151,578    186,086  202,462  204,021  204,455
--------------------------------  -------  ------  ---------  -------  -------  -------  -------
All rows                          425,423  5.3220  151,578    186,086  202,462  204,021  425,423
================================  =======  ======  =========  =======  =======  =======  =======

The synthesized cells change as shown below (areas from the LEF sizes,
which put the synthesized netlist 0.0008 mm2 above the synthesis report).
Placement takes out 6,359 synthesis buffers and 633 reset tree buffers, and
setup repair at the clock tree stage replaces some logic with rebuilt cones.

===========================================================  =======  =======
Step                                                         Cells    mm2
===========================================================  =======  =======
Synthesized netlist, LEF sizes                               151,578  2.4789
Scan replacement                                             0        +0.3808
Taken out (synthesis and reset tree buffers, rebuilt logic)  -8,112   -0.0735
Resized                                                      0        +0.0023
Synthesized logic after routing                              143,466  2.7885
===========================================================  =======  =======

From synthesis (2.4781 mm2) to the final standard cells (3.4287 mm2) the
area grows by a factor of 1.384. Scan replacement gives 0.381 mm2 of the
0.951 mm2, repair, hold and port buffers 0.291 mm2, the clock tree
0.141 mm2, decap 0.142 mm2, and spares and ties 0.067 mm2, less 0.074 mm2
of synthesized cells taken out. The flow's own cell area
(3.2869 mm2) is 1.326 times the synthesized area. The final standard cells
take 57.1% of the free core of 6.0043 mm2.

4 Registers
===========

The design has 26,235 registers, all scan flops after the floorplan stage,
and the spare clusters add 193 scan flops. The registers' scan flops take
1.6669 mm2 in the routed layout, which is 50.7% of the flow's cell area
(3.2869 mm2) and 48.6% of the final standard cells with decap
(3.4287 mm2). As plain flops they take 51.9% of the synthesized area.

5 What went unchecked
=====================

* Cells that the layout adds carry no unit in their names, so the routed
  cells and area are given for the whole block and not by unit. Only
  registers, clock gates and the SRAM ties keep the hierarchy.
* The split into storage and pipeline bits rests on the name list in the
  script, not on an analysis of how long each register holds its value.
* The unit figures come from a second synthesis with the hierarchy kept,
  which differs from the flat netlist by 7 cells.
