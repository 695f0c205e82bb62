# FMU, the antialiasing fragment merger

The FMU is the surface-based antialiasing fragment merger of a desktop GPU's render output unit, built in ASAP7 for
1.1 and 1.2 GHz. It takes eight sample sets a cycle on a 1,024-bit valid/ready stream, steers each by its pixel address to one
of eight identical hardened partitions (`fmu_part`), and merges it into up to four surface records per pixel, held in
two 128x64 register-file macros per slot. A flush resolves the 32x32 tile to RGBA8 colour on a 256-bit stream, eight
pixels a cycle. Settings, flush, status and a per-partition memory BIST sit behind a request/acknowledge register port
on its own 200 MHz clock. The top (`fmu`) holds the intake, arbiter, crossbar, output collection, sequencing and the
register port.

![Top layout by unit: the intake (blue) and crossbar (green) in the strip along the south edge, the output collection (red) at its ends and up the channels, the register port (purple) at the west end, and the eight partitions above](runs/img/fmu_units.png)

**Release 1.3** is a new base, built and closed at 833 ps, that the same silicon serves in two speed grades sorted
by test: 1.1 GHz (`clk_core` at 909 ps) and 1.2 GHz (833 ps), 105.6 G and 115.2 G sample sets a second for twelve
blocks. It takes in release 1.2's first metal revision, the rounded resolve, and reads ID 0x464D5502. It keeps the
spare cells and the revision field, so that it can take the next metal change as release 1.2's base did. The
constraints read the core period from `CORE_PERIOD_PS`, and the configurations `fmu_part_1200` and `fmu_1200` judge the
same GDS, netlists, views and parasitics at 833 ps as `fmu_part` and `fmu` do at 909 ps (FMU plan, Speed grades).

**Release 1.3 is signed off at both grades, with one own target missed.** Its closing call, `make signoff
SIGNOFF_ARGS=--record` on a fresh clone of commit `e4f8a20` placed where the lock compares, with an empty build folder
(run `2026-12-26-release-1.3`), rebuilt the base from its sources, found its GDS equal to the base record
(signoff/base_gds.sha256), and gave SIGNOFF PASS for `fmu_part`, `fmu`, `fmu_part_1200` and `fmu_1200`. Every one of the
project's own checks passed at both grades but the power report: full load reads 117.60 mW at 1.1 GHz and 127.98 mW at
1.2 GHz, 0.7% and 0.5% over the aim of 106.2 pJ a cycle (116.8 and 127.4 mW), which stays. A first call had stopped on
a fault of the own four-state bench, which was mended before this one. The `--release` runs of the four configurations
on the same build passed with their figures matching the record, and `make handoff` collected the hand-off.

Release 1.2 (closing run at `fa0578d`, landed at `f5b2005`), release 1.1 (closing run at `3212072`, landed at
`25f9a15`) and release 1.0 (`b198ceb`) stay buildable from their commits, and their figures stay in their run records.

## Targets and results

### Release 1.3 at both grades

Every figure comes from the closing run `2026-12-26-release-1.3` at commit `e4f8a20`: the sign-off command's whole runs
of the four configurations, recorded in runs/signoff.csv, and the project's own checks on the same build. Timing is
extracted, at SS 0.63 V 100 C and FF, with 5% derates and 27 ps setup uncertainty. Paths and power through the register
files rest on their typical-only view and are estimates. One layout serves both grades.

| target | specification | 1.1 GHz (909 ps), partition | 1.1 GHz, top | 1.2 GHz (833 ps), partition | 1.2 GHz, top | source |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (28 checks) | PASS (30 checks) | PASS (28 checks) | PASS (30 checks) | whole sign-off |
| sustained merge rate; tile resolve | at least 8 sets a cycle; at most 128 cycles | | 8.00; 128 | | 8.00; 128 | bench `workload`, goals |
| setup, slow corner | slack >= 0 | +94.7 ps | +96.8 ps; flat +99.8 ps | +28.4 ps | +20.8 ps; flat +23.8 ps | whole sign-off; `make check-flat-timing` |
| hold, fast corner | slack >= 0; flat at least +4 ps | +7.0 ps | +6.5 ps; flat +6.5 ps | +7.0 ps | +6.5 ps; flat +6.5 ps | whole sign-off; `make check-flat-timing` |
| skew | flat within 100 ps; shares of 50 ps | 15.6 to 18.8 ps | 41.6 to 45.0 ps; flat 48.9 to 50.7 ps | the same | the same | `make check-skew` |
| static IR drop at full load | partition 0.5%, top 1.9%, both 3% at 1.25 times | 0.38% VDD, 0.35% VSS | 1.70% VDD, 1.64% VSS; both 2.60%, 2.49% | 0.41% VDD, 0.39% VSS | 1.86% VDD, 1.78% VSS; both 2.84%, 2.71% | whole sign-off |
| standard-cell and clock-tree power, full load | at most 106.2 pJ a cycle (116.8 and 127.4 mW) | | block 117.60 mW, **0.7% over** | | block 127.98 mW, **0.5% over** | `make power-report` |
| idle and quarter-load power | at most 15% and 40% of full load | | 2.0%, 32.8% | | 2.0%, 32.9% | `make check-power` |
| SLVT share | at most 35% of cells | 19.9% | 13.9% (block 19.0%) | the same | the same | `make check-slvt` |
| die area | at most 10,263 and 126,646 um2 | 10,062 um2 | 124,966 um2 | | | goals |
| spare cells, revision field | about 2% of logic cells; ID 0x464D5502 | 375 in 25 groups (2.04%) | 330 in 22 groups (1.99%); a trial to 0x03 passed frozen, equiv, rtl | | | taps stage; runs/2026-12-26-revision-trial.rst |
| scan chains, BIST and scan shift on the final netlist | at most 500 flops; pass | 8 chains of 418 to 419 | 78 chains of 80 to 469; BIST and scan shift pass | | | `make check-scan`, `make check-bist-netlist` |
| DRC and LVS | clean | pass | pass | pass | pass | whole sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 | whole sign-off |
| line and branch coverage | at least 90% | 100%, 100% | 99.7%, 99.2% | 100%, 100% | 99.7%, 99.2% | whole sign-off |
| timing models | within 2% or 3 ps of the level's own timing | every corner at both grades | 5,322 of 5,322 figures at each of 3 corners | | | `make check-part-views`, `make check-model` |
| size | about 215,000 cells in the block | 22,627 | 30,928 (block 211,944) | | | whole sign-off, placed cells |

Release 1.2's figures are in its closing record (runs/2026-12-26-release-1.2.rst), release 1.1's in
runs/2026-12-25-release-1.1.rst.


## Power

`make power-report` gives the power of each level and the block from the bench's `idle`, `quarter` and `workload`
runs on the final netlists with the routed parasitics, at the typical corner, which is also the sign-off's power
corner. The window is the bench's, about 400 core cycles, and each partition copy takes its own activity. The report
fails when the block's standard cells and clock tree at full load pass the grade's aim, 106.2 pJ a cycle at the grade's
clock (116.8 mW at 1.1 GHz and 127.4 mW at 1.2 GHz). `make power-breakdown` splits the full-load figure by unit and by
class, and `make checks-1200` runs both at 833 ps.

Release 1.3 reads 117.60 mW at 909 ps and 127.98 mW at 833 ps, over the aim by 0.7% and 0.5%. Release 1.2 read
115.94 mW at 909 ps. The breakdowns of both grades are in runs/power/, and the closing record gives the change by class.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs three lanes side by side: the sign-off command's lock, design, bench, coverage and mutant checks of each level
at 909 ps and its lock, design and bench checks at 833 ps (two lanes), and synthesis and the layout flow through
placement of both levels (the top on the routed partition's views) with the equivalence proof of the placed
partition, the early sign-off of both levels at both grades and the floorplan check. It ends with a line that counts
the steps passed and failed, and took about 10 minutes (630 s at commit `6fa91b7`) on this machine. .ci/run runs it on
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
  `make checks-eco`, `make mutant-tests-eco` and `make eco-masks` check and compare it. No revision of release 1.3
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

Closed for release 1.3 (closing run `2026-12-26-release-1.3` at `e4f8a20`):

- The 1.2 GHz grade: constraints that take the core period as their one grade value, with every budget derived from
  it, the configurations `fmu_part_1200` and `fmu_1200` in CI's early runs, and a stand-alone SDC pair for each grade
  in the hand-off.
- Revision 2's rounding and ID folded into the RTL, bench and model, with coverage and mutants recorded at all four
  configurations (runs/2026-12-26-grade-1200.rst).
- One layout built and closed at 833 ps: a clock gate for each output lane and SLVT gates on the ten gates enabled from
  ports at the top, SLVT allowed in the partition's synthesis to hold its outline, and the top's tree balanced at both
  ends, which took its share of skew from 47 to 51 ps to 39 to 45 ps (runs/2026-12-26-layout-1200.rst).
- The partition's views written as the top's are, with the timer's least period in their minimum-period arc, and
  checked against the partition's own timing at both grades (runs/2026-12-26-part-views.rst).
- Flat hold of at least +4 ps at the fast corner, and each level's share of skew, judged by the own checks.
- A scratch revision of the top alone (ID 0x03) on the frozen base, whose frozen, equiv and rtl checks passed
  (runs/2026-12-26-revision-trial.rst).
- The design review of the 1.2 GHz plan (doc/design_review.rst, Release 1.3).
- One `make signoff SIGNOFF_ARGS=--record` call on a fresh clone placed where the lock compares: SIGNOFF PASS for
  `fmu_part`, `fmu`, `fmu_part_1200` and `fmu_1200`, and every own check passing at both grades but the power report.
  The `--release` runs of the four configurations on the same build, and `make handoff`.

Since release 1.3, on its layout and not yet through a closing run:

- The top's timing model gives the block's least period in its minimum-period arcs, the partitions' 809.3 ps for
  `clk_core` at the slow corner where release 1.3's model gave the top's own 763.7 ps, and `make check-model` fails an
  arc under the flat design's least period (runs/2026-12-27-top-model.rst).
- The BIST runs on the final netlist and the bench's assertions against the surviving mutants follow the core period,
  so `make checks-1200` runs them at 833 ps as well, and with it `make signoff`. The four-state runs of the netlists and
  scan shift do not, and run once. Each target says why.

Open, or thin:

- Full-load power of the standard cells and clock tree is 117.60 mW at 1.1 GHz and 127.98 mW at 1.2 GHz, 106.9 and
  106.6 pJ a cycle against the aim of 106.2 pJ (116.8 and 127.4 mW), so `make power-report` fails at both grades. Against
  release 1.2 the speed cost 1.66 mW at 909 ps: the repair at 833 ps, SLVT leakage and the scan hops' buffers
  (runs/2026-12-26-release-1.3.rst). A smaller setup margin for the top's power recovery gained nothing, since the top's
  cells are a fifth of the figure. The aim stays.
- The top's drop at 1.2 GHz reads 1.86% on VDD (1.78% on VSS), over the plan's aim of 1.80% and inside the locked
  1.9%. Closer M7 straps over the front row broke the skew share again, and the grid is release 1.2's (design review S1
  and G6).
- Five of the twelve surviving mutants are not answered: fmu_part 25 and 28 and fmu 9, 13 and 91 stay undecided in
  proofs of up to an hour each (runs/2026-12-26-review-runs.rst). Three are caught by the RTL's assertions in `make
  mutant-tests` and four are proved equivalent. The FMU plan, Surviving mutants, lists each one. The sign-off's own
  count still holds them as survivors, since it simulates mutants without assertions, and the locked bench takes no
  change in this release.
- The four-state bench keeps its own 909 ps core clock, so the way the core and register clocks meet at 833 ps is seen
  on the netlists only by the sign-off's gate-level bench runs of the 1200 configurations.
- The sign-off's DRC covers sampled windows of the die only, and the register files' figures rest on their typical-only
  view and are estimates.
