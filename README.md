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

![Routed layout, run AE](doc/layout.png)

Release 1.0 is commit ff2f575. Its `make signoff`, run from a fresh clone
with an empty `HOME` and an empty build folder (run AE,
`runs/release_ae.rst`), built the filled GDS, the netlists, the LEF
abstract, the timing models, SPEF and SDC, ran the project's own checks and
the sign-off command's whole run, and ended "make signoff: NOT SIGNED OFF, 9 of 12 items pass". The sign-off
command's verdict was SIGNOFF FAIL, with 23 checks passed, equiv, rtl, structure and electrical failed and the outline goal open. **The block is not signed off.** Three
faults that run AE found are fixed in later commits and checked on their own
(run AF and the views of run AE's database), but no `make signoff` has run
on those commits yet. The items that stay open stand in `signoff/pending`
with their figures and causes.

## Targets and measured results

Every figure below comes from run AE at commit ff2f575 unless the row
names run AF, which is `make final` at commit ee1c980 with the sign-off
command's structure, equiv, electrical and rtl checks on its layout. The
completed checklist is `doc/checklist.rst`, generated from run AE.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Storm record latency | 14,400 cycles | 12,760 cycles | sign-off bench | met |
| Bench runs | all pass | 12 of 12 on the RTL | sign-off bench | met |
| Gate simulation | all pass | 24 of 24 (12 runs, two netlists) | sign-off gatesim | met |
| Coverage | 90% of lines and branches | 99.5% lines, 99.1% branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 93% and 85% in control | sign-off mutants | met |
| Setup, `func` and `shift`, slow to fast | 0 ns | +0.063 ns (`func`, slow); `shift` +19.8 ns | sign-off slack | met |
| Hold, all modes and corners | 0 ns | +0.069 ns | sign-off slack | met |
| Routed netlist equal to synthesized | proved | run AE: 8 registers and 176 SRAM inputs differ, all read through a constant net that kept the name `scan_out[0]`; run AF: proved | sign-off equiv | fixed, not yet in a release run |
| One driver a net | clean | run AE: `scan_out[0]` read as driven twice, by the same net; run AF: clean | sign-off structure | fixed, not yet in a release run |
| Slew, capacitance, fanout | library limits | run AE: 2 pins 3% over the slew limit at slow; run AF: clean | sign-off electrical | fixed, not yet in a release run |
| Synthesized netlist equal to RTL, routed to synthesized | proved | equivalent | own proof (`make equiv`) | met |
| Routed netlist against RTL | proved | run AE: the same 8 registers and 176 SRAM inputs as the equiv check; run AF: passed, 1,545 of 77,074 compare points on 20,000 random cycles | sign-off rtl | fixed, not yet in a release run |
| Router DRC, antennas | 0 | 0, 0 | sign-off routing, antenna | met |
| DRC (main rules and density) | 0 | 0 | sign-off drc | met |
| DRC inside the SRAM layouts | clean | 8 off-grid Metal1 pin shapes in each SRAM (own check); sign-off checks them as black boxes | `make check-sram-drc` | open |
| LVS | clean | clean (419,720 instances, 180,783 nets, 253 ports; SRAMs at their edges) | sign-off lvs | met |
| Storm power | measured | 94.0 mW (typical corner) | sign-off power | met |
| Static IR per rail at storm power | 1.6% | 0.468% VDD, 0.358% VSS% | sign-off ir | met |
| IR and current density at 1.25 times storm power | 2%, 70% of the DC limit | 0.584% VDD, 0.448% VSS; worst 34% of a DC limit (a Metal1 rail) | `make check-power` | met |
| SRAM clocks early | 0.3 to 0.5 ns | 0.353 to 0.474 ns, mean 0.434 ns | `make check-clock` | met |
| Clock skew per domain | under 0.35 ns | 0.124 ns `clk_core`, 0.006 ns `clk_reg` | `make check-clock` | met |
| Decap | 4% of cell area, every 100 um square | 65.8% with gap decap; no square without | `make check-layout` | met |
| Spares | about 1.5%, every flop within 200 um | 1.72%, farthest flop 174 um | `make check-layout` | met |
| Scan shift, four-state run | pass | pass | `make gatesim-scan`, `gatesim-xprop` | met |
| Abstract and timing models against the layout | within 5% or 20 ps | run AE: 131 to 182 of 432 arcs off (shift-mode arcs in both sessions); AE's database with the views of commit d6af440: 0 off, worst 1.1% | `make check-views` | fixed, not yet in a release run |
| Placed slack, `clk_core` in `func` | -0.39 ns | -4.317 ns; +0.330 ns after the clock tree | flow | open |
| Global-route overflow | 0 | 1 gcell edge by one track; detailed routing clean | flow | open |
| Utilization of the free core | 62% at outline freeze | 53.0% | `make check-layout` | open |
| Outline | under 7 mm2 | 8.751 mm2 | sign-off goals | open |
| Standard cells | about 105,000 | 145,218 synthesized, 179,503 routed | sign-off size | restated in the specification |

## Closed and open

Closed:

* The specification, the interface, the unit interfaces, the review with
  the findings of the area change, the verification status and the
  integration notes (`doc/`).
* The RTL at full size with `LANES` = 6. The peak selector keeps only the
  head of a search's candidates and the count, each buffer port has one data
  register, and the estimator's decision register is its result, which took
  the registers from 26,235 to 23,935 and the storm latency to 12,760 cycles.
* The reference model, the generated cases and the self-checking bench of
  12 runs, with the storm's record count (40) and the cancellation depth
  under its condition on `SHIFT` checked.
* Constraints for `func` and `shift`, timed as modes at every stage of the
  flow. The floorplan follows the final cell area, with the power grid,
  scan, spares, decap, placement, the clock tree with the SRAM clock lead
  built as per-pin targets, routing, the ECO stage, the filled GDS and the
  hand-off views, all from `make`.
* `make signoff`: the build, the project's own checks, the sign-off
  command's whole run and the power check, with one verdict line, and
  `make checklist`.
* CI of commit ff2f575 in a fresh clone with an empty `HOME` and an empty
  build folder: "ci: 12 passed, 0 failed, 0 open and listed" in 28 minutes,
  with a routed DEF byte for byte run AE's.

Open:

* Three faults of run AE are fixed after the release commit and have not
  been through a `make signoff`: the views read both modes, a constant net
  kept the name of `scan_out[0]` (sign-off's structure and equiv checks),
  and two pins were over the slew limit at sign-off's maximum RC.
* The outline is 8.751 mm2 against 7 mm2, at 52% of the free core against
  62%. Three attempts took the final cells from 3.429 to 3.087 mm2 (runs U2,
  I6, F1 to F5 and AD1), and at 62% (7.89 mm2) the density fill left Metal2
  at 33.0% of the die against the kit's 35%, so the die is sized for Metal2
  density (`runs/closure_ad.rst`).
* The flow's placed slack (-4.317 ns before the tree) and one global-route
  overflow edge miss their bars; the tree stage and detailed routing close.
* The sign-off DRC treats the kit's SRAMs as black boxes, and their own
  layouts hold 8 off-grid Metal1 pin shapes each (`runs/sram_drc.rst`).
* The kit's extra DRC rules are not run by the sign-off configuration.
* Cancellation in a collision is weak: in the storm only the first record
  of a carrier is a transmitted burst in the model, because the estimator
  takes the strongest burst's frequency and gain from its training symbols
  alone (`doc/verification.rst`, section 3).

The locked planned size of 210,000 cells is twice the statement of work's
105,000 cells, so the sign-off size check does not hold the design to the
statement. The specification states the planned size from the census of the
design (section 14.5). Surviving mutants and the other known weaknesses are
listed in `doc/verification.rst`.

## Building and testing

The test command is

    make ci

which runs `.ci/run`: the sign-off command's lock, design, bench, coverage
and mutants checks, the flow through the ECO stage, the layout figures
against `signoff/pending`, the equivalence check, early sign-off on the
placed design, the floorplan and scan check, the scan shift and four-state
simulations of the routed netlist, and the utilization, decap, spare and
clock tree check. A miss that `signoff/pending` lists is reported open, and
any other miss fails.

`make final` builds the filled GDS, `make views` the hand-off views, and
`make signoff` everything from the sources, then the project's own checks,
the sign-off command's whole run (six cores, up to about 40 GB) and the
power check, ending with one verdict line; run AE took 148 minutes. `make
checklist RUN=NAME` then writes `doc/checklist.rst` from that run.

The project needs the installed `signoff` command (the sign-off), the IHP
SG13G2 PDK in `$PDK_ROOT`, OpenROAD for pictures and the clock tree check,
KLayout's Python module in `$PYTHON_EXE` for the GDS and the SRAM DRC check,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Results go to
`build/`, which may be a link to a cache folder; every stage is redone when
the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, gate-level testbenches in `tb/gate/`, cell models |
| `model/` | reference model, case generator, pulse table generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | floorplan, grid, placement, scan, spares, decap, clock tree, routing, ECO and views scripts |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
| `scripts/` | GDS stream and fill, floorplan, layout, clock, power, views and SRAM DRC checks, census, pin, chain and checklist tables |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and the sign-off figures |
| `doc/` | specification, interfaces, review, verification status, integration notes, checklist |
