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

![Routed layout, run AA](doc/layout.png)

The sign-off command's whole run at commit c3d168c (run AC) ended
**SIGNOFF PASS** (29 checks passed, the rest not applicable), on the layout
of run AB, which rebuilt run AA's inputs from an empty build folder with the
same figures. The block is routed, filled and streamed to GDS; global
routing ends with no overflow and all 20 SRAM clocks lie in the project's
lead band. The project's own items that remain open are listed below and in
`signoff/pending`: the flow's placement figure with `scan_en` free, and the
outline and cell count against the statement of work. The RTL is that of
commit 836bd02, which splits the correlator's segment sums over two cycles.

## Targets and measured results

The layout figures come from run AB (`runs/rebuild_ab.rst`), made by
`make` from commit 665bc28 in an empty build folder; its scripts and RTL
are those of run AA (`runs/layout_lanes6_stacks.rst`, commit 022cb4c and
the RTL of commit 836bd02), and every routed figure equals run AA's. The
sign-off figures come from run AC, the sign-off command's whole run on that
layout at commit c3d168c, which adds the bench's overlap run, on six cores
(`-j 6 --record`); it ended SIGNOFF PASS in 149 minutes and wrote
`runs/signoff.csv`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Storm record latency | 14,400 cycles | 13,019 cycles | sign-off bench, run AC | met |
| Bench runs | all pass | 11 of 11 on the RTL | sign-off bench, run AC | met |
| Gate simulation, synthesized and routed netlists | all pass from zeros, ones and random starts | 22 of 22 (11 runs, two netlists) | sign-off gatesim, run AC | met |
| Coverage | 90% of lines and branches | 99.4% lines, 98.8% branches | sign-off coverage, run AC | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), control 16 of 20 (80%) | sign-off mutants, run AC | met |
| Routed netlist equal to synthesized | proved | proved | sign-off equiv, run AC; own proof (`make equiv`), run AB | met |
| Synthesized netlist equal to RTL | proved | proved | own proof (`make equiv`), run AB | met |
| Routed netlist equal to RTL | proved | 24,672 of 26,235 registers proved, the rest with 0 differences in 64 random runs | sign-off rtl, run AC | met |
| Setup, `func` and `shift`, slow and fast | 0 ns | +0.260 ns (slow, `func`); `shift` +20.5 ns | sign-off slack, run AC | met |
| Hold, all modes and corners | 0 ns | +0.068 ns (fast) | sign-off slack, run AC | met |
| Slew, capacitance, fanout, clocks, SDC, exceptions | clean | clean | sign-off electrical, clocks, sdc, exceptions | met |
| Router DRC, antennas | 0 | 0, 0 | sign-off routing, antenna | met |
| DRC (main rules and density) | 0 | 0 | sign-off drc, run AC | met |
| LVS | clean | clean (SRAMs as black boxes) | sign-off lvs, run AC | met |
| Crossings, reset bypass | listed schemes | pass | sign-off crossings | met |
| Storm power | measured | 91.3 mW (typical corner, storm workload) | sign-off power, run AC | met |
| Static IR per rail | 1.6% at storm power | 0.425% VDD, 0.317% VSS | sign-off ir, run AC | met |
| IR and current density at 1.25 times storm power | 2%, 70% of the DC limit | 0.531% VDD, 0.397% VSS; worst 31% of the limit (a Metal1 rail) | `make check-power` on run AC | met |
| SRAM clocks early | about 0.4 ns (own band 0.3 to 0.5 ns) | 0.318 to 0.414 ns, mean 0.369 ns; all 20 in the band | `make check-clock`, run AB | met |
| Clock skew per domain | under 0.35 ns | 0.237 ns `clk_core`, 0.009 ns `clk_reg`, means 0.000 ns apart | `make check-clock`, run AB | met |
| Utilization of the free core | 62% at outline freeze | 57.1% | `make check-layout`, run AB | met |
| Decap | 4% of cell area, every 100 um square of logic | 56% with gap decap; 659 of 659 squares | `make check-layout`, run AB | met |
| Spares | about 1.5%, every flop within 200 um | 1.60%, farthest flop 190 um | `make check-layout`, run AB | met |
| Scan shift, four-state run | pass | pass | `make gatesim-scan`, `gatesim-xprop`, run AB | met |
| Placed slack, `clk_core` in `func` | -0.39 ns (5% of the period) | -0.240 ns; recovery +1.520 ns | flow, run AB | met |
| Global-route overflow | 0 | 0 (first route 1); detailed routing clean | flow, run AB | met |
| Standard cells | about 105,000 | 151,578 synthesized, 193,232 routed | sign-off size, run AC | open |
| Outline | under 7 mm2 | 8.81 mm2 die; 8.25 mm2 at 62% | run AB; run J's record | open |

Every open item with its figure stands in `signoff/pending`.

## What is closed and what is open

Closed:

* The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  unit interfaces (`doc/microarchitecture.rst`), the review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* The RTL of every unit at full size with `LANES` = 6, as of commit
  836bd02, whose correlator forms its segment sums over two cycles. It
  behaves the same from any start state once the reset has acted.
* The reference model, the generated cases and the self-checking bench of 11
  runs; in the mutants run on commit ca9643d, coverage of 99.4% of lines and
  98.8% of branches and 27 of 30 mutants caught (16 of 20 in control).
* Constraints for `func` and `shift`; the floorplan, power grid with supply
  bars, scan replacement and stitching, spares and decap, placement, clock
  tree with early SRAM clocks, global and detailed routing with repair on
  extracted wires, fillers, the GDS with density fill, and the hand-off views
  (`make views`).
* The sign-off command's whole run on run AB's layout at commit c3d168c
  (run AC): SIGNOFF PASS, 29 checks passed, in 149 minutes on six
  cores. The whole runs on run AB at commit 665bc28 (140 minutes, beside
  other runs) and on runs W, Y, Z and AA passed too.
  Its earlier whole runs on runs M and N
  used the command's default core count and were stopped by the machine's
  out-of-memory killer (48 GB); on six cores run N's whole run passed too
  (`runs/layout_lanes6_channels.rst`, section 4).
* Timing at sign-off in both modes at every corner, and the rtl check, which
  failed on run J because synthesis named the bits of unpacked arrays by
  element where the check's reader names them by place in the whole array
  (`runs/equivalence_rtl.rst`).
* The SRAM channels and corridor at 140 um, with mouths free of cells and no
  cells in the south row's gaps, pair gaps of 20 um (60 um between carriers
  6 and 7) and half the Metal5 supply straps, which took global-route
  overflow from 221 tracks (run N) to 12 (run W), 4 (run Y) and 5 (run Z).
  With the rail stacks inside the channels and the corridor thinned to one
  column per net, and Metal5 straps stopping a halo short of the SRAMs,
  run AA's global routing ends with no overflow
  (`runs/layout_lanes6_stacks.rst`).
* The SRAM clocks: an SRAM that the level-by-level step leaves outside the
  lead band takes a nearby clock net of its branch; all 20 lead their
  capture registers by 0.318 to 0.414 ns in run AA.
* Placement timing: the register paths of `clk_core` in `func` read
  -0.240 ns before the clock tree (aim -0.39 ns), and the recovery checks
  +1.520 ns, after the segment sums were split, the synthesis buffers taken
  out before placement and the reset trees rebuilt (runs Z and AA).
* Every 100 um square of logic holds decap (run AA).
* The stricter antenna deck that the sign-off command's notes give for this
  kit (a diode that only a higher metal joins counts as no protection),
  run with KLayout as a probe on the GDS of runs Y, Z and AB: no marker in
  its 31 rules. Run AB's GDS has the thinned channel stacks of run AA
  (`runs/rebuild_ab.rst`, section 4).
* The project's own checks: the scan shift through every chain and the
  four-state run after reset on the routed netlist, the floorplan and scan
  targets, utilization, decap and spares, and the clock trees' skew.

Open:

* The flow's placement figure with `scan_en` free is -1.047 ns, on
  scan-enable paths timed at the functional period, which no mode has.
* The die is 8.81 mm2 against 7 mm2, and the design has 151,578 synthesized
  cells against about 105,000; run AA has 193,232 cells after routing
  (run Z 197,919), about 5,500 of them hold buffers that the clock tree
  and global routing stages add.
* The SRAM clock step is a search over nearby nets: it reached the band in
  run AA, but two of four trials left one SRAM outside it
  (`runs/layout_lanes6_stacks.rst`), so another placement can leave one
  outside, which `make check-clock` then fails.
* Thinning the channel stacks raised the static drop from 0.28% to 0.43%
  (VDD) at sign-off, within the 1.6% limit; setup and hold at sign-off are
  35 ps and 11 ps below run Z's.
* The kit's extra DRC rules were not run (`[decks] extra_rules = false`).
* Three mutants of the draw over all modules survive, and the
  specification leaves each unobservable at the ports. A saturation constant
  bit of the regenerator changes only regenerated values of -32,767 to
  -32,765, by at most 3 LSB. The inverted insert flag of list entry 24 of
  the peak selector changes only entries 24 to 31 of a list, and the
  estimator reads only the head. A filter tap index bit of the estimator's
  branch 0 zeroes two taps and moves that branch's gain and frequency in the
  records by a few LSB, within the accuracy that the specification sets for
  an estimate (section 8).
* Control logic is caught at 80% (16 of 20) in the mutants run on commit
  ca9643d, against the bar of 70%. The overlap run added in that commit catches
  carrier 6's half select in the scheduler loaded on the inverted start
  condition, which made the carrier's rescan read the half just handed over.
  Four control mutants survive, because no port can show them:

  * The ingest round robin's pointer bit 0 of row 0 held low changes only
    the order in which finished words take the row bus, which the interface
    specification leaves free (section 6), and with it the cycles in which
    `s_axis_tready` is low. In the three bench runs where it shows, only
    the timing of beats changed and every record was the same.
  * The condition that sets regenerator slot 0's done flag held low leaves
    the flag unused. The buffer port's done pulse always comes after the slot
    has delivered its last sample and emptied its pipeline, so the slot
    returns to idle in the same cycle with or without the flag.
  * The peak selector's metric compare of list entry 22 held high changes
    only entries 22 to 31 of a list, which nothing reads.
  * The correlator window's half select loaded on the inverted start
    condition differs only in the cycle after a search starts, when no read
    is requested yet.

  With the last three, and with the first two survivors of the draw over
  all modules, every port output was the same in every cycle of all 11 bench
  runs as without a mutant. These are simulations, not proofs. The
  overlap run sees the scheduler mutant only while carriers 7 and 6 are
  still busy with their first subslot when the second arrives; it checks
  that they are busy, but not by how much, and the other six carriers
  finish first (`runs/rebuild_ab.rst`, section 6).
* The bench holds the fields of a record to the transmitted burst only where
  the burst is alone and clear of the noise. The storm makes 40 records, not
  32, because each fifth search finds a residue peak. The specification
  leaves open the estimator's 7-bit scaling rule and the sign of the bin
  derotation, and its cancellation depth statement gives no condition on
  SHIFT: in the model a burst that saturates the correlator window (SHIFT 0
  at 500 LSB or more) is cancelled by only 4 to 23 dB.
* The peak selector reads its six-entry stage arrays past the end while no
  pass is active (`rtl/lahr_peak_select.sv`, lines 214 and 215); the values
  are unused and the simulator reads x there.
* The extended training sequence in the specification was typed from ETSI EN
  300 392-2, clause 9, without a copy of the standard at hand to check it.

The locked planned size of 210,000 cells is twice the statement of work's
105,000 cells, so the sign-off size check does not hold the design to the
statement; the row `cell_count` in `signoff/pending` says so.

## Building and testing

The test command is

    make ci

which runs `.ci/run`: the sign-off command's lock, design, bench, coverage and mutants
checks, the flow through detailed routing, the layout figures against
`signoff/pending`, the equivalence check, early sign-off on the placed design,
the floorplan and scan check, the scan shift and four-state simulations of
the routed netlist, and the utilization, decap, spare and clock tree check. A
miss that `signoff/pending` lists is reported open, and any other miss fails.
`make final` streams the GDS, `make views` writes the hand-off views, and
`make signoff` runs the whole sign-off command on six cores (54 to 83
minutes alone, 140 and 149 beside other runs in runs AB and AC; run W's
used up to about 41 GB); `make check-power` then holds its IR and current
figures at 1.25 times the storm power.

CI of commit c3d168c, run in a fresh clone with an empty `HOME` and an
empty build folder, ended "ci: 11 passed, 0 failed, 0 open and listed" in
25 minutes, beside a whole sign-off run. Its routed DEF was byte for byte
run AB's (193,232 cells, +0.288 ns after routing, no global-route
overflow), and its mutant check caught 27 of 30, 16 of 20 in control. The
layout bars step fails any overflow at global routing, and holds the placed
`clk_core` slack in `func` to -0.39 ns. Later commits change only records
and docs.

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
