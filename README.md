# FMU, the antialiasing fragment merger

The FMU is the surface-based antialiasing fragment merger of a desktop GPU's render output unit, built in ASAP7 for
1.1 GHz. It takes eight sample sets a cycle on a 1,024-bit valid/ready stream, steers each by its pixel address to one
of eight identical hardened partitions (`fmu_part`), and merges it into up to four surface records per pixel, held in
two 128x64 register-file macros per slot. A flush resolves the 32x32 tile to RGBA8 colour on a 256-bit stream, eight
pixels a cycle. Settings, flush, status and a per-partition memory BIST sit behind a request/acknowledge register port
on its own 200 MHz clock. The top (`fmu`) holds the intake, arbiter, crossbar, output collection, sequencing and the
register port.

![Top layout by unit: the intake (blue) and crossbar (green) in the strip along the south edge, the output collection (red) at its ends and up the channels, the register port (purple) at the west end, and the eight partitions above](runs/img/fmu_units.png)

**Release 1.1** is the block's first power recovery after release 1.0 (commit `b198ceb`, layouts of `3cca1a5`, which
stays buildable from its commit). Full-load power of the standard cells and the clock tree is 116.1 mW, 15.5% below
1.0's 137.4 mW, with every 1.0 target held. Both levels were rebuilt and signed off in one `make signoff
SIGNOFF_ARGS=--record` call on a fresh clone of commit `3212072` with an empty build folder (runs
`2026-12-25-release-1.1-part` and `-top`, SIGNOFF PASS at both levels), and every one of the project's own checks
passed in the same call. The release runs (`signoff run --release`) passed on the same build, and `make handoff`
built the hand-off from it. The run record is runs/2026-12-25-release-1.1.rst; runs made later on the same build (a
second DRC draw and longer proofs of the open mutants) are in runs/2026-12-26-review-runs.rst. What is thin or open is
listed under Status.

## Targets and results

All figures come from the closing run `2026-12-25-release-1.1` at commit `3212072`: the sign-off command's whole runs
at both levels, recorded in runs/signoff.csv and runs/runs.csv, and the project's own checks on the same layouts.
Timing is extracted, at SS 0.63 V 100 C and FF, with 5% derates and 27 ps setup uncertainty. Paths and power through
the register files rest on their typical-only view and are estimates.

| target | specification | partition | top | source |
|---|---|---|---|---|
| sustained merge rate | at least 8 sample sets a cycle | | 8.00 | bench `workload` |
| tile resolve | at most 128 cycles | | 128 | bench `workload` |
| setup at 1.1 GHz, slow corner | slack >= 0 | +23.9 ps | +23.2 ps; flat +17.0 ps | whole sign-off; `make check-flat-timing` |
| hold, worst corner | slack >= 0 | +3.1 ps | +9.0 ps; flat +1.3 ps | whole sign-off; `make check-flat-timing` |
| skew, flat through the hierarchy | within 100 ps | 17.4 to 21.8 ps (share 50 ps) | 45.6 to 48.1 ps (share 50 ps); flat 53.4 to 55.6 ps | `make check-skew` |
| static IR drop at full load | partition 0.5%, top 1.9% | 0.37% VDD, 0.46% VSS | 1.68% VDD (p3), 1.64% VSS (p0) | whole sign-off |
| standard-cell and clock-tree power, full load | 15% below release 1.0 (at most 116.8 mW) | 90.7 mW for eight | 25.4 mW; block 116.1 mW, -15.5% | `make power-report`, `make power-breakdown` |
| idle power, standard cells | at most 15% of full load | | 1.7% (1.98 of 116.1 mW) | `make check-power` |
| quarter-load power, standard cells | at most 40% of full load | | 32.8% (38.0 mW) | `make check-power` |
| SLVT share | at most 35% of cells | 5.7% | 10.5% (block 6.4%) | `make check-slvt` |
| die area | at most 10,263 and 126,646 um2 | 10,262 um2 (114.48 x 89.64 um) | 126,645 um2 (503.28 x 251.64 um) | whole sign-off, goals |
| partition utilization | 54% | 53.9% placed (check window 52 to 55%), 55.7% final with tree, repair and hold cells | | placement report; final DEF |
| no macro port enabled in a cycle without an access | none | | 0 in 21 checks of all 128 ports (64 register files, read and write enables) over 63,164 core cycles of the 12 runs | bench's macro access check, whole sign-off bench |
| BIST and scan shift on the final netlist | pass | scan: 8 chains | BIST: `bist` and `bist_stuck` in each of the 8 partitions (9 runs) on the whole final netlist; scan: 78 chains of the block | `make check-bist-netlist`, `make check-scan` |
| channels between partitions | at most 12 um | | 11.66 and 11.88 um | placement |
| scan chains | at most 500 flops | 8 of 418 to 419 | 78 in the block, of 80 to 469 | `make check-scan` |
| DRC and LVS | clean | pass | pass | whole sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 | whole sign-off |
| line and branch coverage | at least 90% | 100%, 100% | 99.7%, 99.2% | whole sign-off |
| timing model against flat timing | within 2% or 3 ps | | 3 of 3 corners | `make check-model` |
| size | about 215,000 cells in the block | 22,445 | 29,689 (block 209,249) | whole sign-off, placed cells |

The static drop of both levels added and scaled to 1.25 times full load is 2.56% (VDD) and 2.63% (VSS), against the
specification's 3% per rail.

## Power

`make power-report` gives the power of each level and the block from the bench's `idle`, `quarter` and `workload`
runs on the final netlists with the routed parasitics, at the typical corner, which is also the sign-off's power
corner. The window is the bench's, about 400 core cycles, and each partition copy takes its own activity. `make
power-breakdown` splits the full-load figure by unit and by class.

| load | standard cells | clock tree | register files (estimate) | block |
|---|---|---|---|---|
| idle | 0.90 mW | 1.09 mW | 17.2 mW | 19.2 mW |
| quarter load | 28.2 mW | 9.8 mW | 360.3 mW | 398.3 mW |
| full load | 95.8 mW | 20.4 mW | 389.1 mW | 505.2 mW |

Full load, standard cells and clock tree, release 1.0 against 1.1 (mW, typical corner; partition figures are the eight
copies together):

| class | 1.0 | 1.1 |
|---|---|---|
| flop clock pins | 34.2 | 26.1 |
| flop data and outputs | 21.0 | 17.6 |
| clock tree buffers and gates | 23.9 | 20.3 |
| combinational logic | 34.2 | 31.1 |
| repair buffers | 16.3 | 16.6 |
| hold buffers, scan hops included | 7.5 | 4.3 |
| leakage | 0.2 | 0.2 |
| total | 137.4 | 116.1 |

| largest units | 1.0 | 1.1 |
|---|---|---|
| partition P2 (merge loop) | 27.3 | 25.4 |
| partition P1 | 20.4 | 19.2 |
| partition P3 (colour loop) | 20.4 | 19.9 |
| partition write copy | 18.2 | 8.2 |
| top crossbar and transport | 13.5 | 13.1 |
| top intake | 7.8 | 6.7 |
| partition occupancy | 6.4 | 1.4 |

The occupancy table is now clocked by groups of eight pixels, the write copy is loaded only when it will be read,
slots past a pixel's record count are read as zeros, and hold is repaired with delay cells and only on routed wires
(runs/2026-12-25-power-recovery.rst). The register files' 389.1 mW stay outside the aim: their clock pins take the
partition's branch clock, whose edges the locked bench counts, and their view charges every clock edge whatever the
enables. The sign-off adds 1.5 mW to each of the 64 for its power and IR checks, as the specification asks.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs three lanes side by side: the sign-off command's lock, design, bench, coverage and mutant checks of each level
(two lanes), and synthesis and the layout flow through placement of both levels (the top on the routed partition's
views) with the equivalence proof of the placed partition, the early sign-off of both levels and the floorplan check.
It ends with a line that counts the steps passed and failed, and took about 8 minutes (477 s, at commit `01906b0`) on
this machine. .ci/run runs it on a clean checkout and first stops, naming the disk, when less than 10 GB is free.

- `make signoff` rebuilds both levels from the sources to GDS, ECO stage included, runs `signoff` on the partition and
  then the top, and runs the project's own checks: flat timing and skew, SLVT share, four-state reset runs on the RTL
  and the final netlists, scan shift through every chain, power ratios, BIST on the whole final netlist, the power
  report and its breakdown, the register files' path slack, the timing model against flat timing, the equivalence
  proofs of surviving mutants and the bench's assertions against the others. `SIGNOFF_ARGS=--record` writes the
  figures to runs/signoff.csv. The closing call took 2.0 hours (7,240 s) on 4 threads.
- `make handoff` collects the hand-off of the top (GDS, LEF, Liberty at three corners, netlists, SPEF, stand-alone SDC,
  pin file and a manifest) into build/handoff. doc/integration.rst describes it.
- `make cell-breakdown` sorts each level's final cells by the flow step that added them.

build/ is a scratch folder, and everything in it is rebuilt from the committed files. The project needs the `signoff`
command (version 1.6d), which is the project's sign-off, together with the ASAP7 platform of OpenROAD-flow-scripts,
OpenROAD and its timer, Verilator, KLayout, ImageMagick and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- doc/interface.rst: the FMU interface, what is seen at the ports and registers.
- doc/plan.rst: the FMU plan, with the pipeline, floorplan, clocking, power grid, the derived sizes and margins, the
  surviving mutants and the RTL status.
- doc/design_review.rst: the review findings, those of release 1.1 included, and the tests or runs that cover them.
- doc/integration.rst: notes for chip integration and the hand-off.
- runs/: the table of runs and a record of each run that decided something.

## Status

Closed: the specification, the reference model, the RTL at both levels (frozen again at commit `3212072`), the locked
testbench with its twelve runs, the constraints of both modes, synthesis, the layout of both levels to GDS with scan
chains, clock trees and an ECO stage at the top, the hand-off views; the whole sign-off of both levels in one call; the
project's own checks; the power aim of release 1.1. The pending list (signoff/pending) is empty.

Open, or thin:

- Hold is thin in flat timing: +1.3 ps at the fast corner (the partition alone +3.1 ps), after the partition's spare
  slack went back to power. The top's skew is 48.1 ps against its 50 ps share.
- Five of the twelve surviving mutants are not answered: fmu_part 25 and 28 and fmu 9, 13 and 91 stay undecided in
  600 s proofs on the whole partition or top, and again in runs of up to an hour each (run record
  runs/2026-12-26-review-runs.rst). Three are caught by the RTL's assertions in `make mutant-tests` and four
  are proved equivalent. The FMU plan, Surviving mutants, lists each one. The sign-off's own count still holds them as
  survivors, since it simulates mutants without assertions.
- The partition's VSS drop is 0.46% against its 0.5% share, at the north edge.
- The top's IR margin is set by the front row's outer partitions, whose grid was not thickened, since the back row's
  buses and the channels' clock cross them on M7.
- The bench's `bist_stuck` run expects the stuck bits in `g_part[3]`; the netlist BIST check takes the expectation from
  the stuck pattern itself for the other partitions.
- Paths and power through the register files rest on their typical-only view, so those figures are estimates. One RC
  extraction serves every corner, since the platform has one set of rules.
- The sign-off's DRC runs on sampled windows. A second draw on the release 1.1 layouts passed at both levels; by
  window position the two draws cover about 56 of the partition's 108 windows and about 365 of the top's 1,326
  (runs/2026-12-26-review-runs.rst). The others were not checked.
