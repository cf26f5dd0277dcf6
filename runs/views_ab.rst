.. ==========================================================================
.. views_ab.rst   Hand-off views of run AB and their check
.. ==========================================================================

=====================================
Hand-off views of run AB, and a check
=====================================

1 Views
=======

The views below are written by ``flow/views.tcl`` of commit 33eb8ec on run
AB's routed database (``route/lahr_rad.odb``, whose DEF the final GDS was
streamed from), each in a layout session of its own. The sessions were
started by hand with the recipe's settings, because the layout settings
have changed since run AB and ``make views`` would first redo the layout.

The table below lists what each view holds.

==========================  ================================================
View                        Content
==========================  ================================================
``lahr_rad.gds``            final GDS with density fill, copied from
                            ``final``
``lahr_rad.v``              netlist of the routed database, as simulated
``lahr_rad_lvs.v``          the same netlist with ``VDD`` and ``VSS`` on
                            every cell, for LVS
``lahr_rad.lef``            abstract: 2,605.44 by 3,383.10 um, 251 signal
                            pins (39 west, 145 north, 67 east), five
                            TopMetal1 taps per rail (three north, two south),
                            obstructions on Metal1 to Metal5 over the die
                            less the 300 by 300 um south-east corner, and
                            on TopMetal1 over the whole die
``lahr_rad_func.sdc``,      the constraints of each mode as the timer holds
``lahr_rad_shift.sdc``      them on the routed clock trees, with the
                            reference registers of the port budgets named
``lahr_rad_CORNER.spef``    parasitics of the slow, typical and fast corners
``lahr_rad_CORNER.lib``     timing model of each corner in ``func``: setup
                            and hold at 91 inputs, clock-to-output arcs at
                            125 outputs, pulse width, least period and tree
                            insertion delay of ``clk_core`` and ``clk_reg``
==========================  ================================================

A session takes 11 s (netlists and abstract) to about 2 minutes (a corner
beside five others) on two threads.

2 Faults of the former views
============================

The views that ``make views`` wrote before came from three sessions. The
timing models were written straight after ``extract_parasitics``, but the
timer sees extracted wires only once the SPEF is read back, so every arc was
timed without wires. They were also written from the functional constraints
with ``set_driving_cell`` on the clock ports, which counts the port's driver
into every arc, and with ``scan_en`` free, which adds arcs at ``scan_en``
that no mode has. Each corner now reads its SPEF back, and the model is
written from a copy of the functional constraints without
``set_driving_cell`` that replaces the free ``scan_en`` mode.

The abstract blocked Metal1 to Metal5 over the whole die, keep-out
included, so that the chip could not place its process monitor there. The
obstructions on those layers now leave the corner free. There was no
typical model, one SDC with ``scan_en`` free in place of one per mode, no
netlist with supply pins and one SPEF. The table below compares a few
figures of the slow and fast models with the routed paths of section 3.

================================  ===========  ==========  ==========
Figure                            Before       After       Routed
================================  ===========  ==========  ==========
``m_axis_tdata[15]``, slow, late  2.412 ns     3.346 ns    3.407 ns
``m_axis_tdata[15]``, fast, late  1.041 ns     1.452 ns    1.476 ns
``s_axis_tdest[2]`` setup, slow   -0.477 ns    -0.064 ns   -0.064 ns
``s_axis_tdest[2]`` hold, fast    0.720 ns     0.798 ns    0.798 ns
``clk_core`` insertion, slow      2.159 ns     2.775 ns
``clk_core`` least period, slow   7.389 ns     7.428 ns
Arcs in the slow model            436          432
================================  ===========  ==========  ==========

The kit's maximum and minimum extraction rules for the same extractor were
tried for the slow and fast SPEF. They do not fit its wires: with the
maximum set, a routed path from ``g_carrier[0].u_port.rd_data[92]`` to
``u_estimator.in_data[92]`` took 19.52 ns against 7.78 ns with the flow's
rules, and the slow model's least period became 16.65 ns. Every corner's
SPEF therefore holds the flow's nominal RC, which sign-off also extracts
with before it scales each corner.

3 View check
============

``scripts/check_views.py`` (``make check-views``) holds the abstract to the
final DEF: size, pin names, shapes, layers, directions and uses, signal
pins on the die edge, the taps per rail and edge, and obstructions on
Metal1 to Metal5 that cover the die exactly less the keep-out. For each
corner it reads the setup, hold and clock-to-output arcs of the model at
zero slew and zero load and compares them with the routed paths of the same
ports and corner. Those come from another session on the same database,
with the wires extracted afresh and the same clocks, derates and case
analysis, but port delays and loads of zero against the clock at its port
and no uncertainty. The model's setup and hold include the SDC's derates
and its clock-to-output arcs none, so the output paths are reported
without derates. An arc may differ by 5% or 20 ps.

On run AB the check passes, with every arc within 1.8%, as the table below
shows.

==========  ========  ============================================  =====
Corner      Arcs      Worst arc                                     Off
==========  ========  ============================================  =====
slow        432       ``m_axis_tdata[15]`` late, 3.3457 against     0
                      3.4070 ns (1.8%)
typical     432       the same, 2.1364 against 2.1750 ns (1.8%)     0
fast        432       the same, 1.4520 against 1.4760 ns (1.6%)     0
==========  ========  ============================================  =====

The 432 arcs are 91 setup, 91 hold, 125 late and 125 early clock-to-output
arcs. The setup and hold arcs agree within 1 ps.

The check was run once on a bad input, the former abstract and slow and
fast models against the same routed paths. It failed with exit 1::

    FAIL   Metal1 obstruction    8814464 um2 of 8724464 outside the keep-out, 1 into the keep-out
    FAIL   fast arcs against routed paths    432 compared (early 125, hold 91, late 125, setup 91),
           worst 48.1% at s_axis_tdest[0] clk_core setup, model 0.0119 ns, routed 0.2042 ns; 422 off
    FAIL   fast arcs with a routed path    432 of 436, first without scan_en clk_core hold
    FAIL   slow arcs against routed paths    ... worst 103.1% at s_axis_tdest[2] clk_core setup,
           model -0.4766 ns, routed -0.0643 ns; 421 off

Metal2 to Metal5 failed as Metal1 did. A missing file ends the check with
exit 2.

4 make signoff
==============

``make signoff`` now builds ``final`` and ``views`` from the sources, runs
``check-floorplan``, ``flow-check``, ``check-layout``, ``check-clock``,
``gatesim-scan``, ``gatesim-xprop``, ``equiv`` and ``check-views``, then the
sign-off command's whole run (``-j 6 --record``) and ``check-power`` on its
results. Each item's result goes to ``build/signoff/lahr_rad_summary.txt``
and its log to ``build/signoff/lahr_rad_items/``, and the last line says
whether the run is signed off. ``SIGNOFF_TRIAL=GROUPS`` runs only those
groups of the sign-off command, without ``--record``.

The target was tried at commit 4a08cdd in a fresh clone, with an empty
``HOME``, an empty build folder and ``NUM_CORES=4``, as
``make signoff SIGNOFF_TRIAL=design``. It took 36 minutes: 18 to the routed
database, 10 for the GDS and fill, 3 for the nine view sessions and 5 for
the own checks and the trial group. Its routed DEF and its slow model are
byte for byte those of run AB and of section 1, and its view check gave the
figures of section 3. The summary it wrote is::

    build            pass
    check-floorplan  pass
    flow-check       pass
    check-layout     pass
    check-clock      pass
    gatesim-scan     pass
    gatesim-xprop    pass
    equiv            pass
    check-views      pass
    sign-off         trial    SIGNOFF PARTIAL lahr_rad (not signed off): 1 passed; not run: lock, ...
    check-power      fail     FAIL: cannot read the inputs: 'power_mw'
    make signoff: TRIAL of groups design, 9 of 11 items pass, not a sign-off

``check-power`` failed as it must, because the trial ran no power or IR
check, and the run ended with exit 2. The sign-off command's power and IR
checks were then run alone on run AB (``--only power,ir -j 2``, 48 minutes,
SIGNOFF PARTIAL with both passed, 91.337 mW), and ``make check-power`` with
``SIGNOFF_OUT`` at that folder passed with 0.531% (VDD) and 0.397% (VSS) at
1.25 times the storm power, and at most 31% of a DC current limit, as in
run AB's record.

5 Not run and not checked
=========================

The whole sign-off run was not made, on run AB or in the trial, so the
sign-off item of ``make signoff`` was seen only in the trial above. ``make views`` was not run on run AB itself,
for the reason in section 1, but ran in the trial on an equal layout. The
LVS netlist was not put through LVS, the abstract's antenna figures are as
the layout tool writes them and are not checked, and the models are
compared at zero slew and load only. No timing model of ``shift`` is
written. The SPEF of the three corners hold the same RC (section 2).
