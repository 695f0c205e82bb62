# FMU, the antialiasing fragment merger

The FMU is the surface-based antialiasing fragment merger of a desktop GPU's render output unit, built in ASAP7 for
1.1 GHz. It takes eight sample sets a cycle on a 1,024-bit valid/ready stream, steers each by its pixel address to one
of eight identical hardened partitions (`fmu_part`), and merges it into up to four surface records per pixel, held in
two 128x64 register-file macros per slot. A flush resolves the 32x32 tile to RGBA8 colour on a 256-bit stream, eight
pixels a cycle. Settings, flush, status and a per-partition memory BIST sit behind a request/acknowledge register port
on its own 200 MHz clock. The top (`fmu`) holds the intake, arbiter, crossbar, output collection, sequencing and the
register port.

![Top layout by unit: the intake (blue) and crossbar (green) in the strip along the south edge, the output collection (red) at its ends and up the channels, the register port (purple) at the west end, and the eight partitions above](runs/img/fmu_units.png)

**Release 1.0.** Both levels pass the sign-off command's release run (`signoff run --release`, SIGNOFF PASS) on the
layouts of commit `3cca1a5`, which make rebuilds from a clean checkout: the top in run `2026-12-25-release-top` and
the partition in run `2026-12-25-release-part`, whose figures the release runs matched against runs/signoff.csv. Every
one of the project's own checks passes on the same layouts, and `make handoff` builds the hand-off from them. What is
thin or open is listed under Status.

## Targets and results

All figures come from the closing run `2026-12-25-release` (runs/2026-12-25-release.rst): the sign-off command's
whole runs at both levels, recorded in runs/signoff.csv and runs/runs.csv, and the project's own checks on the same
layouts. Timing is extracted, at SS 0.63 V 100 C and FF, with 5% derates and 27 ps setup uncertainty. Paths and power
through the register files rest on their typical-only view and are estimates.

| target | specification | partition | top | source |
|---|---|---|---|---|
| sustained merge rate | at least 8 sample sets a cycle | | 8.00 | bench `workload` |
| tile resolve | at most 128 cycles | | 128 | bench `workload` |
| setup at 1.1 GHz, slow corner | slack >= 0 | +32.4 ps | +30.3 ps; flat +23.4 ps | whole sign-off; `make check-flat-timing` |
| hold, worst corner | slack >= 0 | +7.1 ps | +1.5 ps (reset removal in shift +0.08 ps); flat +8.0 ps | whole sign-off; `make check-flat-timing` |
| skew, flat through the hierarchy | within 100 ps | 17.3 to 22.0 ps (share 50 ps) | 30.5 to 42.7 ps (share 50 ps), flat the same | `make check-skew` |
| static IR drop at full load | partition 0.5%, top 1.9% | 0.37% VDD, 0.40% VSS | 1.71% VDD (p3), 1.67% VSS (p0) | whole sign-off |
| power at full load (sign-off's workload) | | 65.4 mW, 56.0 of it register files | 541.6 mW, 523.1 of it the partitions | whole sign-off |
| idle power, standard cells | at most 15% of full load | | 1.4% (1.99 of 137.4 mW) | `make check-power` |
| quarter-load power, standard cells | at most 40% of full load | | 32.4% (44.5 mW) | `make check-power` |
| SLVT share | at most 35% of cells | 6.3% | 10.3% (block 6.9%) | `make check-slvt` |
| die area | at most 10,263 and 126,646 um2 | 10,262 um2 (114.48 x 89.64 um) | 126,645 um2 (503.28 x 251.64 um) | whole sign-off, goals |
| channels between partitions | at most 12 um | | 11.66 and 11.88 um | placement |
| scan chains | at most 500 flops | 8 of 418 to 419 | 13 of 468 to 469, 1 of 80 in `clk_reg` (78 in the block) | `make check-scan` |
| DRC and LVS | clean | pass | pass | whole sign-off, and a second DRC draw |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 26 of 30, 18 of 20 | whole sign-off |
| line and branch coverage | at least 90% | 100%, 100% | 99.7%, 99.2% | whole sign-off |
| timing model against flat timing | within 2% or 3 ps | | 3 of 3 corners | `make check-model` |
| size | about 215,000 cells in the block | 22,790 | 31,730 (block 214,050) | final netlists |

The static drop of both levels added and scaled to 1.25 times full load is 2.60% (VDD) and 2.58% (VSS), against the specification's 3%
per rail.

## Power

`make power-report` gives the power of each level and the block from the bench's `idle`, `quarter` and `workload`
runs on the final netlists with the routed parasitics, at the typical corner, which is also the sign-off's power
corner. The window is the bench's, about 400 core cycles, and each partition copy takes its own activity.

| load | standard cells | clock tree | register files (estimate) | block |
|---|---|---|---|---|
| idle | 0.91 mW | 1.08 mW | 17.2 mW | 19.2 mW |
| quarter load | 34.0 mW | 10.5 mW | 360.3 mW | 404.8 mW |
| full load | 113.5 mW | 23.9 mW | 389.1 mW | 526.5 mW |

The register files' figures rest on their typical-only view. The sign-off adds 1.5 mW to each of the 64 for its power
and IR checks, as the specification asks.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs three lanes side by side: the sign-off command's lock, design, bench, coverage and mutant checks of each level
(two lanes), and synthesis and the layout flow through placement of both levels (the top on the routed partition's
views) with the equivalence proof of the placed partition, the early sign-off of both levels and the floorplan check.
It ends with a line that counts the steps passed and failed, and took about 10 minutes (608 s, at commit `f2e865f`) on this machine.

- `make signoff` rebuilds both levels from the sources to GDS, ECO stage included, runs `signoff` on the partition and
  then the top, and runs the project's own checks: flat timing and skew, SLVT share, four-state reset runs on the RTL
  and the final netlists, scan shift through every chain, power ratios, BIST on the whole final netlist, the power
  report, the timing model against flat timing, and the equivalence proofs of the surviving mutants.
  `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv.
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
- doc/design_review.rst: the review findings and the tests or runs that cover them.
- doc/integration.rst: notes for chip integration and the hand-off.
- runs/: the table of runs and a record of each run that decided something.

## Status

Closed: the specification, the reference model, the RTL at both levels (frozen at commit `2dc1b05`), the testbench with
its twelve runs, the constraints of both modes, synthesis, the layout of both levels to GDS with scan chains, clock
trees and an ECO stage at the top, the hand-off views; the whole sign-off of both levels; the project's own checks.
The pending list (signoff/pending) is empty.

Open, or thin:

- Hold at the top is thin: +1.5 ps on scan hops into the channels' flops at the fast corner, and +0.08 ps on the
  removal check of `rst_core_n` at its synchronizer in shift mode. The flow's own extraction reads the scan hops about
  8 ps better than the sign-off's, so the ECO stage holds 8 ps of hold in its own terms.
- Nine of the 13 surviving mutants (four at each level, and two and three in control logic) are not answered by a test
  or a proof: the checker found them different only with inputs that the design never gives, or could not decide. Four
  are proved equivalent. The bench has the most runs that the sign-off allows (12), so no directed run could be added.
  The FMU plan, Surviving mutants, lists each one.
- The top's IR margin is set by the front row's outer partitions, whose grid was not thickened, since the back row's
  buses and the channels' clock cross them on M7.
- The bench's `bist_stuck` run expects the stuck bits in `g_part[3]`; the netlist BIST check takes the expectation from
  the stuck pattern itself for the other partitions.
- Paths and power through the register files rest on their typical-only view, so those figures are estimates. One RC
  extraction serves every corner, since the platform has one set of rules.
- The sign-off's DRC runs on sampled windows. With a second draw at each level, 57 of the partition's 108 windows and 368 of the top's 1,326 have been checked.
