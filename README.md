<!-- ===========================================================================
     README.md   Lahr-RAD block overview and status
     =========================================================================== -->

# Lahr-RAD

Lahr-RAD is a TETRA base-station random-access burst detector with collision
cancellation. It serves the control timeslots of eight carriers, each on two
diversity branches (16 sample streams), finds control uplink bursts by their
extended training sequence, estimates and decides them, and subtracts each
decided burst from the stored samples so that weaker colliding bursts are found
underneath. Each burst leaves as an 8-beat record on a 64-bit AXI4-Stream port.
It is one flat hard block, `lahr_rad`, in IHP SG13G2 at 129.6 MHz, with 20
single-port SRAMs.

![Routed layout, run J](doc/layout.png)

The block is **not signed off**. It is routed, filled and streamed to GDS,
and a whole sign-off run has been made on it; the misses are listed below
and in `signoff/pending`. The RTL is frozen at commit 4c08c0a.

## Targets and measured results

The layout figures come from run J (`runs/layout_lanes6_routed.rst`), made
by `make` from the scripts of commit 6df816f and the RTL of commit 4c08c0a.
The sign-off figures come from the sign-off command's whole run on that
layout (59 minutes, `runs/signoff.csv`); it ends SIGNOFF FAIL with 23 checks passed and 6 failed. Gate simulation, power and IR stopped there on a bench check of `scan_out` one edge too wide, and were run again after the bench fix (commit 1b09525), where all three pass.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Storm record latency | 14,400 cycles | 12,979 cycles | sign-off bench, run J | met |
| Bench runs | all pass | 9 of 9 on the RTL; the synthesized netlist passes from zeros, ones and random starts | sign-off bench and gatesim | met on RTL |
| Gate simulation, synthesized and routed netlists | all pass from zeros, ones and random starts | 18 of 18 | sign-off gatesim, run J, rerun after commit 1b09525 | met |
| Coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 24 of 30 (80%); control passes | sign-off mutants | open |
| Routed netlist equal to synthesized | proved | proved | sign-off equiv; own proof | met |
| Synthesized netlist equal to RTL | proved | proved, run J's netlist and the current one | own proof (`make equiv`) | met |
| Routed netlist equal to RTL | proved | run J: 1,611 of 25,402 registers not shown (register names); current synthesis: passes on a routed layout | sign-off rtl | open |
| Setup, `func` and `shift`, slow and fast | 0 ns | -0.071 ns (15 endpoints, TNS -0.40 ns), slow `func`, SRAM read paths | sign-off slack | open |
| Hold, all modes and corners | 0 ns | +0.071 ns | sign-off slack | met |
| Slew, capacitance, fanout, clocks, SDC, exceptions | clean | clean | sign-off | met |
| Router DRC, antennas | 0 | 0 | sign-off routing, antenna | met |
| DRC (main rules and density) | 0 | 0 | sign-off drc | met |
| LVS | clean | clean | sign-off lvs | met |
| Crossings, reset bypass | listed schemes | pass | sign-off crossings | met |
| Storm power | measured | 93.1 mW (typical corner) | sign-off power, rerun | met |
| Static IR per rail | 1.6% at storm power | 0.28% VDD, 0.33% VSS | sign-off ir, rerun | met |
| IR and current density at 1.25 times storm power | 2%, 70% of the DC limit | under 0.42% drop; worst 23% of the limit (Metal1 rails) | `make check-power` | met |
| SRAM clocks early | about 0.4 ns | 0.12 to 0.29 ns, mean 0.18 ns | `make check-clock` | open |
| Clock skew per domain | under 0.35 ns | 0.130 ns `clk_core`, 0.006 ns `clk_reg`, means 0.097 ns apart | `make check-clock` | met |
| Utilization of the free core | 62% at outline freeze | 56.2% | `make check-layout` | met |
| Decap | 4% of cell area, every 100 um square of logic | 63% with gap decap; 3 of 685 squares without | `make check-layout` | open |
| Spares | about 1.5%, every flop within 200 um | 1.65%, farthest flop 180 um | `make check-layout` | met |
| Scan shift, four-state run | pass | pass | `make gatesim-scan`, `gatesim-xprop` | met |
| Standard cells | about 105,000 | 150,514 synthesized, 190,049 routed | sign-off size, run J | open |
| Outline | under 7 mm2 | 8.81 mm2 die; 8.25 mm2 at 62% | run J | open |

Every open item with its figure stands in `signoff/pending`.

## What is closed and what is open

Closed:

* The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  unit interfaces (`doc/microarchitecture.rst`), the review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* The RTL of every unit at full size with `LANES` = 6, frozen at commit
  4c08c0a. It behaves the same from any start state once the reset has acted.
* The reference model, the generated cases and the self-checking bench of 9
  runs; coverage of 99.4% of lines and 98.7% of branches.
* Constraints for `func` and `shift`; the floorplan, power grid with supply
  bars, scan replacement and stitching, spares and decap, placement, clock
  tree, global and detailed routing with repair on extracted wires, fillers,
  the GDS with density fill, and the hand-off views (`make views`).
* The project's own checks: the scan shift through every chain and the
  four-state run after reset on the routed netlist (both pass), the
  floorplan and scan targets, and utilization, decap, spares and clock
  trees on the routed layout.

Open:

* Setup misses by 0.071 ns at the slow corner on the 512x64 SRAM read paths,
  because the SRAM clocks arrive only 0.18 ns early where the plan asks about
  0.4 ns. Taking them two tree levels up has not been tried on a full run.
* The sign-off command's rtl check failed on run J because it pairs
  registers by name, and run J's synthesis named the bits of unpacked arrays
  by element where the check's reader names them by place in the whole
  array. Synthesis now names them as the reader does, and the check passes
  on a routed layout of the new netlist (`runs/equivalence_rtl.rst`). A
  whole sign-off run on such a layout has not been made yet.
* Mutants: 24 of 30 caught where 26 are needed. The survivors are listed in
  `signoff/pending`.
* Three 100 um squares of logic beside the record FIFO's SRAMs hold no decap.
* The die is 8.81 mm2 against 7 mm2, and the design has 150,514 synthesized
  cells against about 105,000.
* The bench holds the fields of a record to the transmitted burst only where
  the burst is alone and clear of the noise. The storm makes 40 records, not
  32, because each fifth search finds a residue peak. The specification
  leaves open the estimator's 7-bit scaling rule and the sign of the bin
  derotation.
* The extended training sequence in the specification was typed from ETSI EN
  300 392-2, clause 9, without a copy of the standard at hand to check it.

The locked planned size of 210,000 cells is twice the statement of work's
105,000 cells, so the sign-off size check does not hold the design to the
statement; the row `cell_count` in `signoff/pending` says so.

## Building and testing

The test command is

    make ci

which runs `.ci/run`: the sign-off command's lock, design, bench and mutants
checks, the flow through detailed routing, the layout figures against
`signoff/pending`, the equivalence check, early sign-off on the placed design,
the floorplan and scan check, the scan shift and four-state simulations of
the routed netlist, and the utilization, decap, spare and clock tree check. A
miss that `signoff/pending` lists is reported open, and any other miss fails.
`make final` streams the GDS, `make views` writes the hand-off views, and
`make signoff` runs the whole sign-off command; `make check-power` then holds
its IR and current figures at 1.25 times the storm power.

The project needs the installed `signoff` command (the sign-off), the IHP
SG13G2 PDK in `$PDK_ROOT`, OpenROAD for pictures and the clock tree check, KLayout's
Python module in `$PYTHON_EXE` for the GDS, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step. Results go to `build/`, which may be a link to a
cache folder; every stage is redone when the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, gate-level testbenches in `tb/gate/`, cell models |
| `model/` | reference model, case generator, pulse table generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | floorplan, grid, placement, scan, spares, decap, clock tree, routing and views scripts |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
| `scripts/` | GDS stream and fill, floorplan, layout, clock, power and scan chain checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and the sign-off figures |
| `doc/` | specification, interfaces, review, integration notes |
