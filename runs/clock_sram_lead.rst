.. ==========================================================================
.. clock_sram_lead.rst   Runs K1 to K3: SRAM clock lead built by the tree
.. ==========================================================================

==============================================
SRAM clock lead built by the tree, K1 to K3
==============================================

1 Runs
======

Each SRAM's clock must lead the registers that capture its read data by
0.3 to 0.5 ns at the slow corner, as ``make check-clock`` measures it. Up to
run AB the clock tree stage built a plain tree, then moved each SRAM clock
pin up its branch one level at a time, and an SRAM still outside the band
took a nearby clock net of its branch, chosen by trying every candidate and
keeping the move that left the fewest SRAMs outside. A level is a step of
0.25 to 0.3 ns against a band 0.2 ns wide, so that search can miss on
another placement, and it did so in two of the four trials of run AA's
record. It is replaced by an insertion target per SRAM clock pin.

The runs below were made with the stage scripts run directly on four
threads, beside other engineers' runs. The second placement (P2) is run
AB's floorplan and netlist placed with a placement density of 0.62 in
place of 0.66, from a scratch copy of the scripts with only that value
changed. Its placed ``clk_core`` slack in ``func`` is -0.280 ns (run AB
-0.240 ns).

=====  ==============  =============================================  ===============
Run    Placement       Clock tree                                     Reached
=====  ==============  =============================================  ===============
AB     AB              level steps and nearby-net search (before)     routed
K1     AB              pin insertion targets (commit 43a1ff1)         routed
K3     P2              level steps and nearby-net search (before)     global route
K2     P2              pin insertion targets (commit 43a1ff1)         routed
=====  ==============  =============================================  ===============

2 New structure
===============

Before the tree is built, every SRAM clock pin is given a clock latency of
-0.4 ns, the middle of the band. The tree builder takes a latency on a clock
pin as that pin's own insertion target, builds it as skew and removes the
latency (``CTS-9357``, "The latency set on 20 clock pins is removed"). The
option that asks for this is the layout tool's own and stands in its hook.
Without the hook, a pin latency would only be timed as an ideal clock, so
the stage stops. After the tree the stage prints each SRAM's lead, and
``make check-clock`` holds the routed layout to the band.

The SRAM branches leave the tree a few levels above the leaves. In run
K1 the read path of carrier 6's branch 0 shares the first 15 of 20 clock
buffers with its capture register's path, so most of the clock path's
derate cancels on the read path. The tree builder reaches the targets by
lengthening the whole tree rather than by shortening the SRAM branches.
The mean register clock arrival rises from 3.206 ns (run AB) to 3.708 ns
(K1), and from 3.105 to 3.963 ns on P2. Skew among the ``clk_core``
registers falls from 0.237 to 0.115 ns (K1) and from 0.216 to 0.123 ns
(P2). A trial on run AB's placement with a latency of -0.37 ns lengthened
the tree by about 1.2 ns (24 to 30 levels), so the growth does not follow
the target in a simple way, and the plan's 0.4 ns was kept. Two more
trials of the tree alone at -0.4 ns, one with ``sg13g2_buf_2`` added to
the tree's cells and one with the tree built without regard to the data
paths, lengthened it by 0.5 to 0.6 ns as well, and the first left one SRAM
at 0.514 ns.

3 Leads per SRAM
================

The leads below are ``scripts/check_clock.tcl``'s, on the routed DEF for
runs AB, K1 and K2 and on the tree stage's DEF for run K3, which was not
routed. ``check-clock`` passed on runs AB, K1 and K2 and failed on K3.

===========================  =========  =========  =========  =========
SRAM (ns early)              AB         K1         K3         K2
===========================  =========  =========  =========  =========
Carrier 0, branch 0          0.319      0.439      0.350      0.357
Carrier 0, branch 1          0.318      0.378      0.310      0.381
Carrier 1, branch 0          0.372      0.387      0.317      0.364
Carrier 1, branch 1          0.373      0.394      0.326      0.357
Carrier 2, branch 0          0.370      0.439      0.410      0.459
Carrier 2, branch 1          0.373      0.481      0.381      0.378
Carrier 3, branch 0          0.411      0.497      0.353      0.383
Carrier 3, branch 1          0.408      0.493      0.342      0.372
Carrier 4, branch 0          0.335      0.474      0.413      0.352
Carrier 4, branch 1          0.318      0.386      0.415      0.366
Carrier 5, branch 0          0.391      0.417      0.397      0.365
Carrier 5, branch 1          0.391      0.442      0.388      0.367
Carrier 6, branch 0          0.386      0.432      0.387      0.365
Carrier 6, branch 1          0.401      0.396      0.459      0.354
Carrier 7, branch 0          0.405      0.443      0.301      0.340
Carrier 7, branch 1          0.414      0.448      **0.298**  0.341
Candidate list bank 0        0.370      0.458      0.436      0.350
Candidate list bank 1        0.368      0.390      0.334      0.382
Record FIFO, bits 31:0       0.325      0.392      0.415      0.333
Record FIFO, bits 63:32      0.324      0.391      0.415      0.329
Range                        0.318 to   0.378 to   0.298 to   0.329 to
                             0.414      0.497      0.459      0.459
===========================  =========  =========  =========  =========

On P2 the old search moved one SRAM (candidate list bank 0) to a nearby
net and stopped with carrier 7's branch 1 short of the band::

    SRAM clock g_carrier\[7\].u_port.u_sram_branch1.u_macro     leads its capture registers by 0.298 ns
    FAIL   SRAM clocks early of their registers     0.298 to 0.459 ns, mean 0.372 (0.3 to 0.5), 1 outside

With the insertion targets, the stage itself reported no SRAM outside the
band on either placement (``SRAM clocks outside the lead band: 0``).

4 Timing
========

Figures at slow in ``func`` with ``scan_en`` free (setup) and at fast
(hold), estimated wires after the tree and at global routing, extracted
after detailed routing, from the flow's reports. Skew and arrivals are
``check-clock``'s (the tree stage's DEF for K3).

=====================================  ========  ========  ========  ========
Figure                                 AB        K1        K3        K2
=====================================  ========  ========  ========  ========
Setup after the tree (ns)              +0.239    +0.105    +0.301    +0.255
``clk_core`` in ``func`` after tree    +0.240    +0.290    +0.300    +0.310
Hold after the tree, fast (ns)         +0.100    +0.100    +0.099    +0.099
Setup at global routing (ns)           +0.304    +0.399    +0.293    +0.327
Hold at global routing, fast (ns)      +0.071    +0.066    +0.065    +0.073
Overflow at global routing             0         2         3         2
Setup after routing (ns)               +0.288    +0.407    --        +0.338
Hold after routing, fast (ns)          +0.100    +0.100    --        +0.100
Router violations                      0         0         --        0
Cells after routing                    193,232   189,675   --        195,716
``clk_core`` skew (ns)                 0.237     0.115     0.216     0.123
Mean insertion delays apart (ns)       0.000     0.031     0.088     0.095
=====================================  ========  ========  ========  ========

The SRAM read paths gain from the larger leads: the worst read path after
the tree is +0.29 ns in K1 against +0.24 ns in run AB, and at global
routing +0.40 ns against +0.30 ns. The worst path after the tree in K1 and
K2 is no longer an SRAM read but ``scan_en`` into the test enable of a
correlator window clock gate (``u_corr_window.u_operands_gate``). Its
budget counts from the mean register arrival, while the gate is clocked
about 1.4 ns earlier, so the longer tree takes the lengthening out of that
path. ``scan_en`` is held in ``func`` and shifts at 40 ns in ``shift``, so
no mode times that path at the functional period, and repair at global
routing lifts it above the read paths.

5 What failed or went unchecked
===============================

* Setup after the tree is below run AB's in K1 (+0.105 against +0.239 ns)
  and below K3's in K2 (+0.255 against +0.301 ns), on the ``scan_en``
  paths above. Hold at global routing is 5 ps below run AB's in K1.
  At global routing and after routing, setup is better than before on both
  placements.
* Global routing ends with an overflow of 2 in K1 and K2, where run AB had
  none. K3, with the old tree on P2, ends with 3, so P2 overflows with
  either tree. Detailed routing was clean in both. The layout bars step of
  CI fails any overflow, so K1's tree does not land until the overflow is
  cleared or listed.
* The longer tree adds about 0.5 ns of insertion delay (0.86 ns on P2) and
  its switching power was not measured. The hand-off timing model and the
  integration notes carry the new insertion delay only after the next
  rebuild.
* No sign-off run, equivalence proof, gate simulation or ``check-layout``
  was made on K1 or K2. Hold into the SRAM data inputs was read only as
  part of the worst hold paths, which end at registers.
* K3 was not detail-routed. The runs used four threads, while the recorded
  runs use eight, and the stages were run directly rather than by ``make``.
* The latency of the SRAM pins is a target of the tree builder's own, which
  the hook names. OpenROAD's own tree builder has no such option, and the
  stage stops without it.
