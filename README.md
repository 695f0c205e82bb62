# FMU, the antialiasing fragment merger

The FMU is the surface-based antialiasing fragment merger of a desktop GPU's render output unit, built in ASAP7 for
1.1 GHz. It takes eight sample sets a cycle on a 1,024-bit valid/ready stream, steers each by its pixel address to one
of eight identical hardened partitions (`fmu_part`), and merges it into up to four surface records per pixel, held in
two 128x64 register-file macros per slot. A flush resolves the 32x32 tile to RGBA8 colour on a 256-bit stream, eight
pixels a cycle. Settings, flush, status and a per-partition memory BIST sit behind a request/acknowledge register port
on its own 200 MHz clock. The top (`fmu`) holds the intake, arbiter, crossbar, output collection, sequencing and the
register port.

![Top layout by unit: the intake (blue) and crossbar (green) in the strip along the south edge, the output collection (red) at its ends and up the channels, the register port (purple) at the west end, and the eight partitions above](runs/img/fmu_units.png)

**Release 1.2** makes the block ready for functional changes in metal alone, so that only the metal masks are made
again. Its base adds spare cells at both levels, a revision field of tie-cell pairs in the ID register, a synthesis
margin on the partition's output registers and power recovery at the top. Its first metal revision, kept as an ECO in
eco/, rounds the resolve to nearest and reads ID 0x464D5502 (FMU interface, ID register and Resolve).

**Release 1.2 is signed off.** Its closing call, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit
`fa0578d` placed where the lock compares, with an empty build folder (run `2026-12-26-release-1.2`), rebuilt the base
from its sources, found its GDS equal to the base record (signoff/base_gds.sha256), made the metal revision from the
base's final databases, and gave SIGNOFF PASS for `fmu_part`, `fmu`, `fmu_part_eco` and `fmu_eco`, with every one of the
project's own checks passing on both revisions. The `--release` runs of all four on the same build passed with their
figures matching the record, and `make handoff` and `make handoff-eco` collected each revision's hand-off. Release 1.1
(closing run at `3212072`, landed at `25f9a15`) and release 1.0 (`b198ceb`) stay buildable from their commits, and their
figures stay in their run records.

## Targets and results

### Release 1.2: the base and its first metal revision

Every figure in this table comes from the closing run `2026-12-26-release-1.2` at commit `fa0578d`: the sign-off
command's whole runs of the four configurations, on 10 cores, recorded in runs/signoff.csv and runs/runs.csv, and the
project's own checks on the same build, on 4 threads. Timing is extracted, at SS 0.63 V 100 C and FF, with 5% derates
and 27 ps setup uncertainty. Paths and power through the register files rest on their typical-only view and are
estimates.

| target | specification | base, partition | base, top | revision, partition | revision, top | source |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (28 checks) | PASS (30 checks) | PASS (29 checks) | PASS (31 checks) | whole sign-off |
| sustained merge rate; tile resolve | at least 8 sample sets a cycle; at most 128 cycles | | 8.00; 128 | | 8.00; 128 | bench `workload`, goals |
| setup at 1.1 GHz, slow corner | slack >= 0 | +29.9 ps | +13.8 ps; flat +15.1 ps | +29.6 ps | +13.8 ps; flat +15.1 ps | whole sign-off; `make check-flat-timing` |
| hold, worst corner | slack >= 0; flat at least +4 ps | +7.4 ps | +9.9 ps; flat +7.4 ps | +7.4 ps | +9.9 ps; flat +7.4 ps | whole sign-off; `make check-flat-timing` |
| skew | flat within 100 ps, shares of 50 ps | 10.5 to 20.9 ps | 37.3 to 49.2 ps; flat 41.5 to 52.5 ps | 10.1 to 20.9 ps | 37.3 to 49.2 ps; flat 41.5 to 51.9 ps | `make check-skew` |
| static IR drop at full load | partition 0.5%, top 1.9%, both 3% at 1.25 times | 0.38% VDD, 0.36% VSS | 1.68% VDD, 1.72% VSS; both 2.57% and 2.60% | 0.38% VDD, 0.36% VSS | 1.68% VDD, 1.72% VSS; both 2.57% and 2.60% | whole sign-off |
| standard-cell and clock-tree power, full load | at most 116.8 mW (release 1.1's aim) | | block 115.9 mW (95.6 cells, 20.4 clock tree) | | block 116.0 mW (95.6 cells, 20.4 clock tree) | `make power-report` |
| idle and quarter-load power, standard cells | at most 15% and 40% of full load | | 1.7% (1.99 mW), 32.7% (38.0 mW) | | 1.7% (1.99 mW), 32.7% (38.0 mW) | `make check-power` |
| SLVT share | at most 35% of cells | 5.6% | 6.7% (block 5.8%) | 5.6% | 6.7% (block 5.8%) | `make check-slvt` |
| die area | at most 10,263 and 126,646 um2 | 10,262 um2 | 126,645 um2 | same outline | same outline | goals; frozen |
| partition utilization | 54% | 54.6% placed (window 52 to 55%), 56.4% final | | unchanged | | placement report; sign-off |
| spare cells and their area | about 2% of logic cells | 375 in 25 groups (1.95%), 43.7 um2 | 330 in 22 groups (2.0%), 38.5 um2 | 120 used | none used | taps stage; ECO stage |
| scan chains, and BIST and scan shift on the final netlist | at most 500 flops; pass | 8 chains of 418 to 419 flops; scan shift passes | 78 chains of 80 to 469 in the block; scan shift, and BIST with each partition stuck in turn, pass on the final netlist | 8 chains of 418 to 419 flops; scan shift passes | 78 chains; scan shift and BIST with each partition stuck in turn pass on the final netlist | `make check-scan`, `make check-bist-netlist` |
| no macro port enabled in a cycle without an access | none | | none in 21 checks of all 128 ports (64 register files, read and write enables) over 63,164 core cycles of the 12 runs | | none in 21 checks of all 128 ports over 63,599 core cycles of the 12 runs | bench's macro access check |
| DRC and LVS | clean | pass | pass | pass | pass | whole sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 | whole sign-off |
| line and branch coverage | at least 90% | 100%, 100% | 99.7%, 99.2% | 100%, 100% | 99.7%, 99.2% | whole sign-off |
| timing model against flat timing | within 2% or 3 ps | | 5,322 of 5,322 figures at each of 3 corners | | 5,322 of 5,322 figures at each of 3 corners | `make check-model` |
| size | about 215,000 cells in the block | 22,972 | 31,879 (block 215,655) | same cells | same cells | whole sign-off, placed cells |

What the revision changed:

| item | partition | top |
|---|---|---|
| function | each resolved channel rounds to nearest, floor((S + 4) / 8) | ID reads 0x464D5502 |
| spare cells used, of those placed | 120 of 375: XOR2x2 32 of 50, NOR2x2 18 of 25, NAND2x2 15 of 25, NOR2x1 14 of 25, NAND2x1 13 of 25, XNOR2x2 12 of 50, INVx2 10 of 25, AOI21x1 4 of 25, INVx1 2 of 50 | none; 2 of 8 revision bits moved to the other tie cell of their pair |
| distance of the used spares from the logic they join | 3.7 to 84.2 um, 33.9 um on average, 71 of 120 over 30 um (each listed in the revision's run record) | the pairs abut |
| cells added, removed, resized, moved (frozen check) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets routed again (stage, and frozen check) | 196, 204 | 2, 2 |
| masks made again (GDS layers that differ) | M2 to M6 and V1 to V5 (GDS 20/0, 21/0, 25/0, 30/0, 35/0, 40/0, 45/0, 50/0, 55/0, 60/0); M1 and every base layer equal | the same ten layers; M1, M7 to M9 and their vias equal |
| changed paths, slow-corner setup against the plan's budget | +29.1 ps at `color[31]`, all 32 met; the budget read +31 ps on the trial | none timed (tie nets) |
| changed paths, fast-corner hold and worst slew | hold +80.0 ps or more; worst slew on the worst path 136 ps, every pin within the 320 ps limit | |

### Release 1.1

All figures in this table come from the closing run `2026-12-25-release-1.1` at commit `3212072`: the sign-off
command's whole runs at both levels, recorded in runs/signoff.csv and runs/runs.csv, and the project's own checks on
the same layouts. Timing and register-file figures are taken as above.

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
corner. The window is the bench's, about 400 core cycles, and each partition copy takes its own activity. The report
fails when the block's standard cells and clock tree at full load pass the grade's aim, 106.2 pJ a cycle at the grade's
clock (116.8 mW at 1.1 GHz and 127.4 mW at 1.2 GHz). `make power-breakdown` splits the full-load figure by unit and by
class.

In release 1.2 the base reads 115.94 mW of standard cells and clock tree at full load (95.58 and 20.36 mW) and the
revision 116.04 mW (95.65 and 20.39 mW), against release 1.1's 116.13 mW and its aim of 116.8 mW. The record runs of the base read
117.07 mW: the intake's hold cells, which took flat hold from +1.3 to +7.4 ps, had added 0.38 mW and the crossbar's
repair buffers 0.68 mW. The top's route stage now gives setup slack past 15 ps back to power before hold repair, which
took 1.13 mW off and flat setup from +24.2 to +15.1 ps, with flat hold unchanged (runs/2026-12-26-release-1.2.rst). The
spare cells leak 0.04 mW. The tables below are release 1.1's.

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
and of each level's metal revision (two lanes), and synthesis and the layout flow through placement of both levels
(the top on the routed partition's views) with the equivalence proof of the placed partition, the early sign-off of
both levels and the floorplan check. It ends with a line that counts the steps passed and failed, and took about 16
minutes (987 s at commit `c6aa91e`) on this machine. .ci/run runs it on a clean checkout and first stops, naming the
disk, when less than 10 GB is free.

- `make signoff` rebuilds both levels of the base from the sources to GDS and stops unless their GDS equals the base
  record (signoff/base_gds.sha256). It then builds the metal revision from the base's final databases, with every
  layout, view and netlist that the runs read, and runs two lanes side by side: `signoff` on the partition, the top
  and the revision's two configurations, one after another on `SIGNOFF_THREADS` cores (10), and the project's own
  checks on both revisions on `THREADS` (flat timing and skew, SLVT share, four-state reset runs on the RTL and the
  final netlists, scan shift through every chain, power ratios, BIST on the whole final netlist, the register files'
  path slack, the timing model against flat timing, the equivalence proofs of surviving mutants, the bench's
  assertions against the others, and the layer-by-layer XOR of the revision's GDS against the base's). The power
  report and its breakdown of each revision come last, since they compare against the runs. `SIGNOFF_ARGS=--record`
  writes the figures to runs/signoff.csv. `make signoff-base` runs the base's steps alone, one after another, and
  `make base-record` writes the base record.
- `make checks-1200` runs again, at the 1.2 GHz grade's 833 ps, the own checks whose result follows the core period
  (flat timing, the register files' path slack and the power ratios), then the power report and its breakdown against
  the runs of signoff/fmu_part_1200.toml and signoff/fmu_1200.toml. Its outputs go to build/checks_1200, and
  `make signoff` runs it too, with the power reports last. Every own check runs at 1.1 GHz unless `CORE_PERIOD_PS` is
  given on its command line, whatever period the layout was built against.
- `make eco-src` applies the patches in eco/ to a copy of the RTL, bench and model; `make eco-part` and `make eco-top`
  are the metal ECO stages; `make checks-eco`, `make mutant-tests-eco`, `make eco-masks` and `make eco-liberty` check
  and compare the revision.
- `make handoff` collects the hand-off of the base's top (GDS, LEF, Liberty at three corners, netlists, SPEF,
  stand-alone SDC, pin file and a manifest) into build/handoff, and `make handoff-eco` that of the metal revision into
  build/handoff-eco. doc/integration.rst describes them.
- `make check-part-views` compares every corner's partition view with the partition's own timing on its routed
  netlist and SPEF, at the grade that `CORE_PERIOD_PS` gives (run it with 909 and with 833). It is not among `make
  signoff`'s own checks yet.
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
- doc/design_review.rst: the review findings, those of releases 1.1 and 1.2 included, and the tests or runs that cover
  them.
- doc/integration.rst: notes for chip integration and the hand-off.
- eco/: the metal revision's RTL and bench patches and its change lists.
- runs/: the table of runs and a record of each run that decided something.

## Status

Closed for release 1.1 (signed off at `3212072`): the specification, the reference model, the RTL and testbench of both
levels, the constraints of both modes, the layout of both levels to GDS, the whole sign-off of both levels in one call,
the project's own checks, the hand-off.

Closed for release 1.2 (closing run `2026-12-26-release-1.2` at `fa0578d`):

- The base: spare cells at both levels (375 and 330, about 2% of the logic cells), the revision field of tie-cell
  pairs, the synthesis margin on the partition's output registers, power recovery at the top, flat hold of +7.4 ps at
  the fast corner with full-load power of 115.94 mW, under release 1.1's aim of 116.8 mW. Its GDS is recorded, and the
  closing call rebuilt it to the same bytes.
- The metal revision (rounded resolve, ID 0x464D5502): the RTL and bench patches in eco/, the directed rounding cases,
  the metal ECO stages at both levels, the sign-off configurations with the frozen table (no base cell added, removed,
  moved or resized; the clock tree, pins and outline held), the layer-by-layer XOR of its masks.
- One `make signoff SIGNOFF_ARGS=--record` call on a fresh clone placed where the lock compares: SIGNOFF PASS for
  `fmu_part`, `fmu`, `fmu_part_eco` and `fmu_eco`, and every own check passing on both revisions. The `--release` runs
  of the four configurations on the same build, and the hand-off of each revision (`make handoff`, `make handoff-eco`).
- A trial metal change on the base that does not ship (runs/2026-12-26-eco-trial.rst): frozen, equiv, rtl and slack
  passed at both levels, and the two base faults that it showed were mended.
- The design review of the metal-revision plan (doc/design_review.rst, Release 1.2).

Open, or thin:

- The top's skew is 49.2 ps against its 50 ps share at the slow corner. Trials that upsized the late crossbar
  branches made it worse (runs/2026-12-26-eco-stage.rst).
- The top's setup slack is +13.8 ps at the sign-off and +15.1 ps flat, less than release 1.1's, since the top's power
  recovery keeps 15 ps.
- Five of the twelve surviving mutants are not answered: fmu_part 25 and 28 and fmu 9, 13 and 91 stay undecided in
  proofs of up to an hour each (runs/2026-12-26-review-runs.rst). Three are caught by the RTL's assertions in `make
  mutant-tests` (and on the revision in `make mutant-tests-eco`) and four are proved equivalent. The FMU plan,
  Surviving mutants, lists each one. The sign-off's own count still holds them as survivors, since it simulates
  mutants without assertions.
- After the rounding, few XOR spares are left near the resolve (design review M4), so a second change there would
  take spares 30 um and more away.
- Release 1.2's revision view of the partition reads a minimum period of 909.0 ps, where the timer reads 884.8 ps. The
  model writer times the partition's inner paths with the output ports at their drivers' largest load and caps the
  figure at the clock's period, and the revision's rounding adder reads two output nets
  (runs/2026-12-26-part-views.rst). The view sessions now write the timer's least period into the arc. The handed-off
  views of release 1.2 are unchanged, and the top's own arc has not been examined.
- Release 1.2's partition views were written with the layout tool's default, which counts inputs of a gate that carry
  one signal as switching together, and 16 setup and hold figures of `cfg_clear_color` are up to 18.7 ps off the
  partition's own timing at the slow corner. The partition's views are now written as the top's are, and `make check-part-views` passes
  them within 0.5 ps at every corner at both grades. At 833 ps the slow corner's least period, 884.2 ps, is over the
  period, since release 1.2 was laid out against 909 ps.
- The bench's `bist_stuck` run expects the stuck bits in `g_part[3]`; the netlist BIST check takes the expectation from
  the stuck pattern itself for the other partitions.
- Paths and power through the register files rest on their typical-only view, so those figures are estimates. One RC
  extraction serves every corner, since the platform has one set of rules.
- The sign-off's DRC runs on sampled windows; the other windows were not checked (runs/2026-12-26-review-runs.rst).
