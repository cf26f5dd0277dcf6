.. ==========================================================================
.. flow_modes_eco.rst   Runs X1 to X4: timing by mode, ECO stage, fill
.. ==========================================================================

==========================================================
Flow timing by mode, ECO stage and metal fill, X1 to X4
==========================================================

1 Runs
======

Run X1 is made by ``make final`` from commit c0f9d4f on four threads
(``NUM_CORES=4``), from synthesis on in run AB's build folder; the recorded
runs up to AB used eight. The table below lists the four runs.

==========  ============================================================
Run         What was run
==========  ============================================================
X1          ``make final`` and ``make flow-check``, commit c0f9d4f
X2          the first ECO script on run AB's routed database, with hold
            repair run whether or not an end missed
X3          placement of run X1's floorplan with the scripts of commit
            acfb80b (``scan_en`` left free), four threads
X4          ``signoff run --only slack`` on run X1's final DEF
==========  ============================================================

2 Timing by mode
================

Up to run AB every stage read the functional SDC and then freed
``scan_en``, so that the scan shift paths were timed and got hold repair.
That timed the scan-enable paths at the 7.716 ns period, which no mode has,
and placement read -1.047 ns on them (run AA). The flow's own bars were held
to these figures, not to the modes that sign-off times.

Each stage now loads two modes. ``func`` reads its SDC with its case
analysis and is timed in the scenes ``slow`` and ``fast``; ``shift`` reads
its own SDC (25 MHz, ``test_mode`` and ``scan_en`` held high) in the scenes
``shift_slow`` and ``shift_fast``. Repair sees all four scenes, so the scan
paths still get their hold repair (run X1's clock tree stage brought shift
hold at fast to +0.100 ns). Stages behind the clock tree read both SDCs
again before their reports, because port budgets follow the mean clock
arrival and the clock tree stage still frees ``scan_en`` for its own repair.
Each stage writes ``setup_MODE_CORNER.rpt``, ``hold_MODE_CORNER.rpt`` and
``check_setup_MODE.rpt``, and its figures carry the mode's name
(``func_setup_slack_slow``, ``shift_hold_slack_fast`` and so on). The flow's
check holds every stage's ``shift`` setup to 0, placement's ``func`` setup
to -0.39 ns, and from the clock tree on setup and hold of both modes to 0.
The route stage's timer now reads its extraction through a SPEF, which the
layout tool needs before an extraction reaches the timer.

The row ``flow_setup_slack`` is taken out of ``signoff/pending``: in run X1
no stage misses a setup bar. ``make flow-check`` failed on run X1 once,
before the new row below was listed::

    place      func_setup_slack_slow        missed (-0.470)

Placement in ``func`` reads -0.470 ns against the bar of -0.39 ns, on
carrier 6's paths from ``capture_data[98]`` to ``result_data[96:99]``. From
the same floorplan on the same four threads, the scripts that left
``scan_en`` free placed to -0.240 ns on ``clk_core`` (run X3, the figure of
run AA), so the change of timing weights in the timing-driven placement
costs the placed figure. The miss stands in ``signoff/pending`` as
``flow_placed_slack``. After the clock tree run X1 reads +0.021 ns, and it
ends ahead of run AA from global routing on.

3 ECO stage
===========

``flow/eco.tcl`` runs between ``route`` and ``final`` in every build, and
``final`` streams its DEF. It extracts the routed wires, reads them at both
corners of both modes and runs each repair only where its check fails:
``repair_design`` on slew, capacitance or fanout violations, setup repair
under 50 ps of slack and hold repair under 50 ps (sign-off read run AB 28 ps
below the flow at slow setup and 32 ps below at fast hold). The gap fill
and gap decoupling cells come out first and go back wherever no new,
resized or moved cell stands. Only changed cells are legalised, the nets
whose pins changed lose their wires, and incremental global routing and
detailed routing route them again. ``eco/changes.rpt`` lists each change
with the slack per mode and corner before and after.

The first version (run X2) ran hold repair without a miss. On run AB's
routed database it added 1,115 hold buffers and resized 28 cells for
endpoints that met hold narrowly, routed 2,189 nets again (589 router
violations in the first pass, 0 after the second), and put back 219,434 of
221,101 gap cells, with no gain at fast (+0.100 ns before and after). Hence
the repairs now run only where a check fails. In run X1 the stage found
nothing to repair::

    cells added                  0
    cells removed                0
    cells resized                0
    cells moved                  0
    nets routed again            0
    gap fill put back            223623 of 223623

    mode   corner   setup before    setup after    hold before     hold after
    func   slow            0.491          0.491          0.228          0.228
    func   fast            2.323          2.328          0.101          0.101
    shift  slow           17.117         17.116          0.228          0.228
    shift  fast           22.675         22.675          0.101          0.101

4 Metal fill
============

The metal fill is added to the GDS alone (``scripts/fill_gds.py``), so
neither the flow's extraction nor sign-off's sees it. Putting it into the
database would move the fill step from the GDS into the layout tool and
make the GDS's density results depend on a second fill engine, which could
not be checked in the time at hand. The effect is therefore bounded. At the
end of the ECO stage, in the session only and after the database is
written, fill of the stream's sizes (5 um and 2 um squares and bars) and
spacings (0.45 um apart, 0.43 um from drawn metal) is placed in Metal2 to
Metal5, the wires are extracted again with the fill floating, and every
scene is timed. The next table compares the fill that this adds with what
the stream adds in run X1's ``final/fill.log`` (points of density over the
die).

===========  ======================  ======================
Layer        ECO stage, run X1 (%)   Stream, run X1 (%)
===========  ======================  ======================
Metal2       16.2                    18.6
Metal3       14.6                    18.0
Metal4       18.9                    22.1
Metal5       31.3                    20.6
===========  ======================  ======================

The table below gives the slack of run X1 with and without that fill.

==================  ============  ============
Figure (ns)         Without fill  With fill
==================  ============  ============
``func`` setup      +0.491 slow   +0.464 slow
``func`` hold       +0.101 fast   +0.095 fast
``shift`` setup     +17.116 slow  +17.079 slow
``shift`` hold      +0.101 fast   +0.095 fast
==================  ============  ============

Fill costs 27 ps of setup at slow and 6 ps of hold at fast. The stream puts
up to 1.3 times as much on Metal2 to Metal4, so scaled by that it would cost
about 35 ps and 8 ps, an estimate by proportion and not a measurement.
Setup keeps +0.45 ns and hold at fast about +0.09 ns in the flow's
extraction.

5 Figures
=========

The next table sets run AA (the same scripts and figures as run AB, with
``scan_en`` free) against run X1, per stage.

=======================================  ==============  ==============
Figure                                   Run AA          Run X1
=======================================  ==============  ==============
Placement, all paths, slow (ns)          -1.047          -0.470 (func)
Placement, ``clk_core`` func (ns)        -0.240          -0.470
Placement, recovery (ns)                 +1.520          +0.840
Clock tree, setup slow (ns)              +0.239          +0.021 (func)
Global routing, setup slow (ns)          +0.304          +0.540 (func)
Global routing, hold fast (ns)           +0.071          +0.068 (func),
                                                         +0.072 (shift)
Overflow after repair                    0               0
Routing, setup slow (ns)                 +0.288          +0.491 (func)
Routing, hold fast (ns)                  +0.100          +0.101 (func),
                                                         +0.101 (shift)
Routing, ``shift`` setup slow (ns)       not timed       +17.116
Router violations                        0               0
ECO stage changes                        no stage        none
Cells after routing                      193,232         190,468
=======================================  ==============  ==============

6 Sign-off timing
=================

Run X4 timed run X1's final DEF with the sign-off command's slack group
alone (``--only slack``), which passed 42 of 42 items in 856 s::

    PASS  slack        42 of 42 items passed, 856 s
    figures: period_ns=7.716 setup_slack_ns=0.36271 hold_slack_ns=0.070117

The next table sets the ECO stage's figures of run X1 against run X4's and
against the whole sign-off run on run AB (run AC).

==============================  ===========  ===========  ===========
Figure (ns)                     X1, flow     X4           AC
==============================  ===========  ===========  ===========
``func`` setup, slow            +0.491       +0.363       +0.260
``func`` hold, fast             +0.101       +0.070       +0.068
``shift`` setup, slow           +17.116      +17.072      +20.479
``shift`` hold, fast            +0.101       +0.070       +0.076
==============================  ===========  ===========  ===========

Hold at fast reads 31 ps below the flow's in both modes, as in run AB.
Setup in ``func`` reads 128 ps below, on a path that the flow does not
time: sign-off's worst is the port path from ``scan_in[8]`` to the ``SCD``
pin of carrier 0's ``rd_data[93]`` (3.858 ns outside, 2.27 ns inside),
while the layout tool's ``func`` mode, with ``scan_en`` held low, leaves
the scan data pins out. The flow's worst ``func`` path is carrier 2's
``capture_data[34]`` to ``result_data[43]`` at +0.491 ns. The ECO stage's
setup margin of 50 ps therefore covers the flow's own paths only, and the
scan input paths of ``func`` are seen at sign-off alone.

7 What failed or went unchecked
===============================

* Placement in ``func`` misses its bar (-0.470 ns against -0.39 ns) and is
  listed as ``flow_placed_slack``. The placement script was not changed.
* The clock tree stage still reads the functional SDC after the tree and
  frees ``scan_en`` for its repair; its report reads both modes afresh.
* Run X1 was made on four threads, not the recorded eight, and its ECO
  stage had nothing to repair. The ECO stage's repair path was run only on
  run AB's database (run X2), with the first version of the script, which
  stopped at the fill figures after writing its database and reports.
* The hand-off views still read the route stage's database, and the
  README still names the flow's placement figure with ``scan_en`` free as
  open. ``make views`` at commit 85bf86e redid the ECO stage (the same
  figures and changes as in run X1) and the GDS, and wrote every view; its
  SDC is now the ``func`` mode's, with ``scan_en`` and ``test_mode`` held
  low, where before it left ``scan_en`` free.
* The fill bound rests on the flow's extraction with floating fill, scaled
  by the stream's share; sign-off's extraction with fill was not run.
* The flow's ``func`` mode does not time the scan input ports into the
  ``SCD`` pins, which sign-off times (+0.363 ns in run X4).
* ``make equiv``, the gate simulations, the layout checks and the clock
  check, which now read the ECO stage's database, were not run on run X1,
  and no whole sign-off run was made.
