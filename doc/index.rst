.. ===========================================================================
.. index.rst   Lahr-RAD document contents
.. ===========================================================================

==================
Lahr-RAD documents
==================

The Lahr-RAD documents are listed below in reading order.

==================================  ================================================
Document                            Content
==================================  ================================================
Lahr-RAD specification              function, clocks, schedule, floorplan, power
                                    grid, clock tree and test
Lahr-RAD interface                  ports, stream and register rules, register map
                                    and order of accesses
Lahr-RAD units and interfaces       unit boundaries and the signals between units
Lahr-RAD integration notes          clocks, resets, pins, supply and views for the
                                    chip
Lahr-RAD design review              review findings, their fixes and their cover
Lahr-RAD verification status        bench, surviving mutants and known weaknesses
Lahr-RAD tapeout checklist          exit criteria with their limits, figures, runs
                                    and states
==================================  ================================================
