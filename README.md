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

![Layout after global routing, run C](doc/layout.png)

The block is **not signed off**. The RTL, the bench and the flow to global
routing are in place. Detailed routing, fill, GDS and a whole sign-off run have
not been done.

## Targets and measured results

All figures come from commit 0c9e7de (RTL of e9d0b9b, scripts of 675ed26).
The layout figures are from run C (`runs/layout_lanes6_c.rst`), estimated on
placement and global-route parasitics; the storm figure is from the sign-off
command's bench check in the CI run of that commit.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Storm record latency | 14,400 cycles | 12,979 cycles | bench `storm` | met |
| Bench runs | all pass | 8 of 8 pass | sign-off bench | met |
| Standard cells | about 105,000 | 150,943 (synthesis, 6 lanes) | run C | open |
| Outline | under 7 mm2 | 8.42 mm2 die | runs A to C | open |
| Setup, slow, `func` | 0 ns | -0.147 ns (TNS -2.1 ns) after global route | run C | open |
| Hold, slow and fast | 0 ns | +0.078 ns | run C | met at global route |
| Global-route overflow | 0 | 644 tracks | run C | open |
| Static IR per rail | 1.6% at storm power | 8.65% (estimate, 10% activity) | run A | open |
| Antennas, DRC, LVS, fill | clean | not run | | open |
| Scan chains | 16, one domain each | 16 stitched (15 `clk_core`, 1 `clk_reg`) | run A | met at placement |
| Equivalence, netlist to RTL | proved | no verdict in 1,500 s | CI | open |
| Coverage, mutants | 90%, 26 of 30 | not run | | open |

Every open item with its figure stands in `signoff/pending`.

## What is closed and what is open

Closed:

* The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  unit interfaces (`doc/microarchitecture.rst`), the review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* The RTL of every unit at full size, lint-clean, with `LANES` = 6.
* The reference model, the generated cases and the self-checking bench; the
  sign-off command passes lock, design and bench.
* Constraints for `func` and `shift`, the floorplan by query, the power grid
  with Metal5 capped near 20% per net, scan replacement and stitching by
  location, placement, clock tree and global routing.

Open:

* Timing closure (-0.147 ns), routing overflow (644), the die area (8.42 mm2
  against 7), and the cell count (150,943 against about 105,000).
* Detailed routing, antenna repair, fill, GDS, the hand-off views and a whole
  sign-off run in both modes.
* Static IR on the storm workload; the estimate on run A's grid is far over the
  limit, so the grid needs rework before the outline is frozen.
* The reset synchronisers' test bypass is merged by synthesis into the logic
  behind it, so the reset port reaches asynchronous resets outside the
  synchroniser; the wrapper needs a kept multiplexer cell.
* Equivalence of the routed netlist, coverage and mutants in CI, the scan shift
  simulation, the four-state reset run, and the project's own IR, current
  density, decap and spare coverage scripts.
* The SRAM clocks are not yet taken 0.4 ns early, and decap and spare cells are
  not yet inserted.
* The bench checks the fields of a record against the transmitted burst only
  where the burst is alone and clear of the noise; after a collision's first
  cancellation it holds records to framing, counts and the general rules.  The
  storm makes 40 records, not 32, because each fifth search finds a residue
  peak.  The specification leaves open the estimator's 7-bit scaling rule and
  the sign of the bin derotation, and measures cancellation depth at an offset
  that the suppression rule hides.
* The extended training sequence in the specification was typed from ETSI EN
  300 392-2, clause 9, without a copy of the standard at hand to check it.

The locked planned size of 210,000 cells is twice the statement of work's
105,000 cells, so the sign-off size check does not hold the design to the
statement; the row `cell_count` in `signoff/pending` says so.

## Building and testing

The test command is

    make ci

which runs `.ci/run`: the sign-off command's lock, design and bench checks,
the flow to global routing, the layout figures against `signoff/pending`, the
equivalence check, early sign-off on the placed design and the floorplan and
scan check. A miss that `signoff/pending` lists is reported open, and any other
miss fails. `make signoff` runs the whole sign-off command.

The project needs the installed `signoff` command (the sign-off), the IHP
SG13G2 PDK in `$PDK_ROOT`, OpenROAD for pictures, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step. Results go to `build/`, which may be a link to a
cache folder; every stage is redone when the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and a model of the clock-gate cell |
| `model/` | reference model, case generator, pulse table generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | floorplan, grid, placement, scan, clock tree and routing scripts |
| `tools/` | tool-specific make include, synthesis script and notes |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `doc/` | specification, interfaces, review, integration notes |
