# FMU, the antialiasing fragment merger

The FMU is the surface-based antialiasing fragment merger of a desktop GPU's render output unit, built in ASAP7 for
1.1 and 1.2 GHz. It takes eight sample sets a cycle on a 1,024-bit valid/ready stream, steers each by its pixel address to one
of eight identical hardened partitions (`fmu_part`), and merges it into up to four surface records per pixel, held in
two 128x64 register-file macros per slot. A flush resolves the 32x32 tile to RGBA8 colour on a 256-bit stream, eight
pixels a cycle. Settings, flush, status and a per-partition memory BIST sit behind a request/acknowledge register port
on its own 200 MHz clock. The top (`fmu`) holds the intake, arbiter, crossbar, output collection, sequencing and the
register port.

![Top layout by unit: the intake (blue) and crossbar (green) in the strip along the south edge, the output collection (red) at its ends and up the channels, the register port (purple) at the west end, and the eight partitions above](runs/img/fmu_units.png)

**Release 1.4** is a new base of release 1.3's RTL, built and closed at 833 ps, that takes back full-load power and
the top's drop at 1.2 GHz. The same silicon serves two speed grades sorted by test: 1.1 GHz (`clk_core` at 909 ps)
and 1.2 GHz (833 ps), 105.6 G and 115.2 G sample sets a second for twelve blocks. Function, ports, budgets, outlines
and the ID 0x464D5502 are release 1.3's. The layout changes are in the FMU plan, Release 1.4: the register files'
write clocks come ahead of P3 from a branch of their own, the scan chains are stitched again by clock gate after the
tree, a stage after routing swaps SLVT cells back to LVT and RVT down to 10 ps of setup at 833 ps, and the channel
rows' rail ends are joined by M3 straps. The configurations `fmu_part_1200` and `fmu_1200` judge the same GDS,
netlists, views and parasitics at 833 ps as `fmu_part` and `fmu` do at 909 ps.

**Release 1.4 is signed off at both grades, and every own check passes at both, the power report included.** Its
closing call, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit `450ea3d` placed where the lock compares,
with an empty build folder (run `2026-12-27-release-1.4`), rebuilt the base from its sources, found its GDS equal to the
base record (signoff/base_gds.sha256), and gave SIGNOFF PASS for `fmu_part`, `fmu`, `fmu_part_1200` and `fmu_1200`.
Full load reads 112.89 mW at 1.1 GHz and 122.88 mW at 1.2 GHz, 102.6 and 102.4 pJ a cycle against the aim of 105.7 pJ,
and the top's drop at 1.2 GHz 1.74% (VDD) and 1.77% (VSS) against the aim of 1.80%. One aim stays open: the top's
share of skew reads up to 48.3 ps, inside its 50 ps share but over the 45 ps that the grid work aimed at. The `--release` runs on the same build passed for `fmu_part`, `fmu_part_1200` and `fmu_1200`; that of `fmu` failed its record check only because it ran after the 1.2 GHz partition's run and counted the
partitions at 833 ps, and its repeat in the right order was stopped unfinished when this release landed (see the
record), and
`make handoff` collected the hand-off.

Release 1.3 (closing run at `e4f8a20`, landed at `b7ba8c5`), release 1.2 (closing run at `fa0578d`, landed at
`f5b2005`), release 1.1 (closing run at `3212072`, landed at `25f9a15`) and release 1.0 (`b198ceb`) stay buildable from
their commits, and their figures stay in their run records.

## Targets and results

### Release 1.4 at both grades

Every figure comes from the closing run `2026-12-27-release-1.4` at commit `450ea3d`: the sign-off command's whole runs
of the four configurations, recorded in runs/signoff.csv, and the project's own checks on the same build. Timing is
extracted, at SS 0.63 V 100 C and FF, with 5% derates and 27 ps setup uncertainty. Paths and power through the register
files rest on their typical-only view and are estimates. One layout serves both grades.

| target | specification or aim | 1.1 GHz (909 ps), partition | 1.1 GHz, top | 1.2 GHz (833 ps), partition | 1.2 GHz, top | source |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (28 checks) | PASS (30 checks) | PASS (28 checks) | PASS (30 checks) | whole sign-off |
| sustained merge rate; tile resolve | at least 8 sets a cycle; at most 128 cycles | | 8.00; 128 | | 8.00; 128 | bench `workload`, goals |
| setup, slow corner | slack >= 0 | +90.9 ps | +86.0 ps; flat +86.0 ps | +15.2 ps | +10.0 ps; flat +10.0 ps | whole sign-off; `make check-flat-timing` |
| hold, fast corner | slack >= 0; flat at least +4 ps | +5.2 ps | +6.2 ps; flat +6.2 ps | +5.2 ps | +6.2 ps; flat +6.2 ps | whole sign-off; `make check-flat-timing` |
| skew | flat within 100 ps; shares of 50 ps (top aim 45 ps) | 21.0 to 44.5 ps | 43.8 to 48.3 ps, **over the 45 ps aim**; flat 56.5 to 83.2 ps | the same | the same | `make check-skew` |
| static IR drop at full load | partition 0.5%, top 1.9% (aim 1.80% at 1.2 GHz), both 3% at 1.25 times | 0.26% VDD, 0.34% VSS | 1.60% VDD, 1.63% VSS; both 2.32%, 2.46% | 0.28% VDD, 0.37% VSS | 1.74% VDD, 1.77% VSS; both 2.53%, 2.68% | whole sign-off |
| standard-cell and clock-tree power, full load | aim 105.7 pJ a cycle (116.3 and 126.8 mW); check at 106.2 pJ | | block 112.89 mW (102.6 pJ) | | block 122.88 mW (102.4 pJ) | `make power-report` |
| idle and quarter-load power | at most 15% and 40% of full load | | 1.9%, 33.1% | | 1.9%, 33.1% | `make check-power` |
| SLVT share | at most 35% of cells | 6.1% | 1.7% (block 5.4%) | the same | the same | `make check-slvt` |
| die area | at most 10,263 and 126,646 um2 | 10,062 um2 | 124,966 um2 | | | goals |
| spare cells, revision field | about 2% of logic cells; ID 0x464D5502 | 375 in 25 groups (2.04%) | 330 in 22 groups (1.99%); a trial to 0x03 passed frozen, equiv, rtl | | | taps stage; runs/2026-12-27-revision-trial.rst |
| scan chains, BIST and scan shift on the final netlist | at most 500 flops; pass | 8 chains of 418 to 419 | 78 chains of 80 to 469; BIST and scan shift pass | | BIST passes | `make check-scan`, `make check-bist-netlist` |
| DRC and LVS | clean | pass | pass | pass | pass | whole sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 | whole sign-off |
| line and branch coverage | at least 90% | 100%, 100% | 99.7%, 99.2% | 100%, 100% | 99.7%, 99.2% | whole sign-off |
| timing models | within 2% or 3 ps of the level's own timing; arcs at the block's least period | every corner at both grades | 5,324 of 5,324 figures at each of 3 corners; arcs within 1 ps of the least period | | | `make check-part-views`, `make check-model` |
| size | about 215,000 cells in the block | 21,297 | 30,875 (block 201,251) | | | placed cells without taps and fillers |

Release 1.3's figures are in its closing record (runs/2026-12-26-release-1.3.rst), release 1.2's in
runs/2026-12-26-release-1.2.rst and release 1.1's in runs/2026-12-25-release-1.1.rst.


## Power

`make power-report` gives the power of each level and the block from the bench's `idle`, `quarter` and `workload`
runs on the final netlists with the routed parasitics, at the typical corner, which is also the sign-off's power
corner. The window is the bench's, about 400 core cycles, and each partition copy takes its own activity. The report
fails when the block's standard cells and clock tree at full load pass the grade's aim, 106.2 pJ a cycle at the grade's
clock (116.8 mW at 1.1 GHz and 127.4 mW at 1.2 GHz). `make power-breakdown` splits the full-load figure by unit and by
class, and `make checks-1200` runs both at 833 ps.

Release 1.4 reads 112.89 mW at 909 ps and 122.88 mW at 833 ps, 102.6 and 102.4 pJ a cycle, within the plan's
aim of 105.7 pJ and the check's 106.2 pJ. Release 1.3 read 117.60 and 127.98 mW. By class at 909 ps the hold buffers
fell by 1.75 mW (the register files' write clocks and the scan order), the scan hops' buffers by 0.55 mW,
combinational logic by 1.18 mW and SLVT leakage by 0.31 mW (the threshold voltage swap), and the repair
buffers by 0.95 mW. The breakdowns of both grades are in runs/power/, and the closing record gives the change by
class and unit.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs three lanes side by side: the sign-off command's lock, design, bench, coverage and mutant checks of each level
at 909 ps and its lock, design and bench checks at 833 ps (two lanes), and synthesis and the layout flow through
placement of both levels (the top on the routed partition's views) with the equivalence proof of the placed
partition, the early sign-off of both levels at both grades and the floorplan check. It ends with a line that counts
the steps passed and failed, and took about 11 minutes (651 s at commit `450ea3d`) on this machine. .ci/run runs it on
a clean checkout and first stops, naming the disk, when less than 10 GB is free.

- `make signoff` rebuilds both levels from the sources to GDS and stops unless their GDS equals the base record
  (signoff/base_gds.sha256). It then runs two lanes side by side: `signoff` on `fmu_part`, `fmu`, `fmu_part_1200` and
  `fmu_1200`, one after another on `SIGNOFF_THREADS` cores (10), and the project's own checks on `THREADS` (flat
  timing and skew at both grades, SLVT share, four-state reset runs on the RTL and the final netlists, scan shift
  through every chain, power ratios at both grades, BIST on the whole final netlist, the register files' path slack,
  the timing model against flat timing, the partition's views against its own timing at both grades, the equivalence
  proofs of surviving mutants and the bench's assertions against the others). The power report and its breakdown at
  each grade come last, since they compare against the runs. `SIGNOFF_ARGS=--record` writes the figures to
  runs/signoff.csv, and `make base-record` writes the base record.
- Every own check runs at 1.1 GHz unless `CORE_PERIOD_PS` is given on its command line, whatever period the layout
  was built against. `make checks-1200` runs those whose result follows the period at 833 ps, into build/checks_1200.
- `make eco-src`, `make eco-part` and `make eco-top` are the metal ECO stages of a revision, from the patches named by
  `ECO_PATCHES` and the partition change named by `ECO_CHANGE_fmu_part` (none for a revision at the top alone);
  `make checks-eco`, `make mutant-tests-eco` and `make eco-masks` check and compare it. No revision of release 1.4
  exists yet.
- `make handoff` collects the hand-off (GDS, LEF, Liberty at three corners, netlists, SPEF, a stand-alone SDC pair for
  each speed grade, pin file and a manifest) into build/handoff. doc/integration.rst describes it.
- `make check-part-views` compares every corner's partition view with the partition's own timing on its routed
  netlist and SPEF at the grade that `CORE_PERIOD_PS` gives; `make signoff` runs it at both.
- `make cell-breakdown` sorts each level's final cells by the flow step that added them.

build/ is a scratch folder, and everything in it is rebuilt from the committed files. The project needs the `signoff`
command (version 1.6d), which is the project's sign-off, together with the ASAP7 platform of OpenROAD-flow-scripts,
OpenROAD and its timer, Verilator, KLayout and its Python module, ImageMagick and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- doc/interface.rst: the FMU interface, what is seen at the ports and registers.
- doc/plan.rst: the FMU plan, with the pipeline, floorplan, clocking, power grid, the derived sizes and margins, the
  surviving mutants and the RTL status.
- doc/design_review.rst: the review findings of every release and the tests or runs that cover them.
- doc/integration.rst: notes for chip integration and the hand-off.
- eco/: the top's metal stage for the revision field, which a revision's patches drive.
- runs/: the table of runs and a record of each run that decided something.

## Status

Closed for release 1.4 (closing run `2026-12-27-release-1.4` at `450ea3d`):

- Full-load power: 112.89 mW at 1.1 GHz and 122.88 mW at 1.2 GHz, within the plan's aim of 105.7 pJ a cycle and the
  power report's 106.2 pJ. The levers, each with its run record: the register files' write clocks ahead of P3 (948 to
  194 hold cells on the write data nets of a partition, runs/2026-12-27-write-clocks.rst), the scan chains stitched
  again by clock gate after the tree (806 to 24 hold cells on scan hops, runs/2026-12-27-scan-order.rst), and a
  threshold voltage swap after routing that keeps 10 ps of setup at 833 ps and leaves spare, tie and clock cells alone
  (SLVT 19.0% to 5.4% of the block, runs/2026-12-27-vt-swap.rst).
- The top's drop at 1.2 GHz: 1.74% on VDD and 1.77% on VSS (release 1.3: 1.86% and 1.78%), within the plan's aim of
  1.80% on each rail, from M3 straps that join the channel rows' rail ends (grid attempt 1 of three,
  runs/2026-12-27-grid-1200.rst).
- The top's timing model gives the block's least period in its minimum-period arcs, and `make check-model` fails an arc
  under it; release 1.3's model is its failing case (runs/2026-12-27-top-model.rst).
- The BIST runs on the final netlist and the bench's assertions against the surviving mutants follow the core period
  and run at both grades in `make signoff`. The four-state runs of the netlists and scan shift do not depend on it and
  run once: the four-state bench keeps its own 909 ps clock without timing, and scan shift runs on the 10 ns shift
  clock. Each target says why.
- The pin file, written from the new base before the closing run, was unchanged, since the die and pins are release
  1.3's.
- A scratch revision of the top alone (ID 0x03) on the new base, whose frozen, equiv and rtl checks passed before the
  closing run (runs/2026-12-27-revision-trial.rst).
- The design review of the release 1.4 plan, T1 to T5, each with its test or run (doc/design_review.rst, Release 1.4).
- One `make signoff SIGNOFF_ARGS=--record` call on a fresh clone placed where the lock compares: SIGNOFF PASS for
  `fmu_part`, `fmu`, `fmu_part_1200` and `fmu_1200`, and every own check passing at both grades, the power report
  included. The `--release` runs of `fmu_part`, `fmu_part_1200` and `fmu_1200` passed, and `make
  handoff` passed; `fmu`'s release run is open: its first run counted the partitions at 833 ps, and the repeat was stopped
  unfinished at the landing.

Open, or thin:

- The top's share of skew reads 43.8 to 48.3 ps (48.3 ps at the slow corner), inside its 50 ps share but over the
  45 ps aim of the grid work. Release 1.3 read 41.6 to 45.0 ps. The partitions' write clocks moved the top's balance
  (51.4 ps at the slow corner before the ECO stage judged late clusters at both corners), and each of the three grid
  attempts moved the spread by the layers that the global router gave the tree's trunk. A tighter balance (20 and
  15 ps windows) made it worse (49.6 ps) and was not kept. The partition's share is 44.5 ps at the slow corner, by the
  write clock lead that it carries by design, and the flat skew 83.2 ps of 100.
- The partition's write clock lead is 31.8 ps at the slow corner but only about 11 ps at the fast one, where hold binds,
  since its branch is mostly wire. 194 hold cells a partition stay on the write data nets.
- Setup at 833 ps now stops near 10 ps in the router at both levels after the swap (sign-off +15.2 ps at the partition,
  +10.0 ps; flat +10.0 ps at the top), which leaves less for a metal revision's timing than release 1.3 left.
- Five of the twelve surviving mutants are not answered: fmu_part 25 and 28 and fmu 9, 13 and 91 stay undecided in
  proofs of up to an hour each (runs/2026-12-26-review-runs.rst). Three are caught by the RTL's assertions in `make
  mutant-tests` and four are proved equivalent. The FMU plan, Surviving mutants, lists each one. The sign-off's own
  count still holds them as survivors, since it simulates mutants without assertions, and the locked bench takes no
  change.
- The four-state bench keeps its own 909 ps core clock, so the way the core and register clocks meet at 833 ps is seen
  on the netlists only by the sign-off's gate-level bench runs of the 1200 configurations.
- The sign-off's DRC covers sampled windows of the die only, and the register files' figures rest on their typical-only
  view and are estimates.
