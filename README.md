# FMU, the antialiasing fragment merger

The FMU is the surface-based antialiasing fragment merger of a desktop GPU's render output unit, built in ASAP7 for
1.1 and 1.2 GHz. It takes eight sample sets a cycle on a 1,024-bit valid/ready stream, steers each by its pixel address to one
of eight identical hardened partitions (`fmu_part`), and merges it into up to four surface records per pixel, held in
two 128x64 register-file macros per slot. A flush resolves the 32x32 tile to RGBA8 colour on a 256-bit stream, eight
pixels a cycle. Settings, flush, status and a per-partition memory BIST sit behind a request/acknowledge register port
on its own 200 MHz clock. The top (`fmu`) holds the intake, arbiter, crossbar, output collection, sequencing and the
register port.

![Top layout by unit: the intake (blue) and crossbar (green) in the strip along the south edge, the output collection (red) at its ends and up the channels, the register port (purple) at the west end, and the eight partitions above](runs/img/fmu_units.png)

**Release 1.6** mends the DEPTH_TOL write of release 1.5, which kept the sample sets accepted before the write on the
old tolerance by stopping the sample-set stream while it waited. The stream now runs on through the write, so the
sustained rate of eight sets a cycle holds, and the write waits only until the sets accepted before its request have
entered their partitions, 1 to 17 core cycles longer than a write to another register. The bench's case of DEPTH_TOL
writes in sustained traffic fails on release 1.5's RTL and passes on this one. The FMU interface states the wait again,
and gives the flush and BIST figures for an operation that starts just after a core reset release. The partition's GDS
is release 1.5's, byte for byte; the top is rebuilt with the mend. Ports, budgets, outlines and the ID 0x464D5502 are
release 1.5's, so the ID does not tell the two apart. The configurations `fmu_part_1200` and `fmu_1200` judge the same
GDS, netlists, views and parasitics at 833 ps as `fmu_part` and `fmu` do at 909 ps.

**Release 1.6 is signed off at both grades, and every own check passes at both, the power report included.** Its
closing call, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit `dd266eb` placed where the lock compares,
with an empty build folder (run `2026-12-27-release-1.6`), rebuilt the base from its sources, found its GDS equal to the
base record (signoff/base_gds.sha256), and gave SIGNOFF PASS for `fmu_part`, `fmu`, `fmu_part_1200` and `fmu_1200`.
The `--release` runs of all four on the same build passed too, each partition run right before its top's, and `make
handoff` collected the hand-off.

Release 1.5 (closing run at `6cfea1f`, landed at `4241535`), release 1.4 (closing run at `450ea3d`, landed at
`271c42a`), release 1.3 (closing run at `e4f8a20`, landed at `b7ba8c5`), release 1.2 (closing run at `fa0578d`, landed
at `f5b2005`), release 1.1 (closing run at `3212072`, landed at `25f9a15`) and release 1.0 (`b198ceb`) stay buildable
from their commits, and their figures stay in their run records.

## Targets and results

### Release 1.6 at both grades

Every figure comes from the closing run `2026-12-27-release-1.6` at commit `dd266eb`: the sign-off command's whole runs
of the four configurations, recorded in runs/signoff.csv, and the project's own checks on the same build. Timing is
extracted, at SS 0.63 V 100 C and FF, with 5% derates and 27 ps setup uncertainty. Paths and power through the register
files rest on their typical-only view and are estimates. One layout serves both grades.

| target | specification or aim | 1.1 GHz (909 ps), partition | 1.1 GHz, top | 1.2 GHz (833 ps), partition | 1.2 GHz, top | source |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (28 checks) | PASS (30 checks) | PASS (28 checks) | PASS (30 checks) | whole sign-off |
| sustained merge rate; tile resolve | at least 8 sets a cycle; at most 128 cycles | | 8.00; 128 | | 8.00; 128 | bench `workload`, goals |
| setup, slow corner | slack >= 0 | +90.9 ps | +86.2 ps; flat +86.1 ps | +15.2 ps | +10.2 ps; flat +10.1 ps | whole sign-off; `make check-flat-timing` |
| hold, fast corner | slack >= 0; flat at least +4 ps | +5.2 ps | +8.1 ps; flat +6.7 ps | +5.2 ps | +8.1 ps; flat +6.7 ps | whole sign-off; `make check-flat-timing` |
| skew | flat within 100 ps; shares of 50 ps (top aim 45 ps) | 21.0 to 44.5 ps | 38.1 to 43.7 ps; flat 50.3 to 78.3 ps | the same | the same | `make check-skew` |
| static IR drop at full load | partition 0.5%, top 1.9% (aim 1.80% at 1.2 GHz), both 3% at 1.25 times | 0.26% VDD, 0.34% VSS | 1.60% VDD, 1.63% VSS; both 2.32%, 2.46% | 0.28% VDD, 0.37% VSS | 1.74% VDD, 1.77% VSS; both 2.53%, 2.68% | whole sign-off |
| standard-cell and clock-tree power, full load | aim 105.7 pJ a cycle (116.3 and 126.8 mW); check at 106.2 pJ | | block 113.14 mW (102.8 pJ) | | block 123.15 mW (102.6 pJ) | `make power-report` |
| idle and quarter-load power | at most 15% and 40% of full load | | 1.7%, 32.9% | | 1.7%, 33.0% | `make check-power` |
| SLVT share | at most 35% of cells | 6.1% | 1.9% (block 5.5%) | the same | the same | `make check-slvt` |
| die area | at most 10,263 and 126,646 um2 | 10,062 um2 | 124,966 um2 | | | goals |
| spare cells, revision field | about 2% of logic cells; ID 0x464D5502 | 375 in 25 groups (2.04%) | 330 in 22 groups (2.00%) | | | taps stage |
| scan chains, BIST and scan shift on the final netlist | at most 500 flops; pass | 8 chains of 418 to 419 | 78 chains of 81 to 469; BIST and scan shift pass | | BIST passes | `make check-scan`, `make check-bist-netlist` |
| DRC and LVS | clean | pass | pass | pass | pass | whole sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 | 26 of 30, 17 of 20 | 27 of 30, 18 of 20 | whole sign-off |
| line and branch coverage | at least 90% | 100%, 100% | 99.7%, 99.2% | 100%, 100% | 99.7%, 99.2% | whole sign-off |
| timing models | within 2% or 3 ps of the level's own timing; arcs at the block's least period | every corner at both grades | 5,324 of 5,324 figures at each of 3 corners; arcs within 1 ps of the least period | | | `make check-part-views`, `make check-model` |
| size | about 215,000 cells in the block | 21,297 | 29,971 (block 200,347) | | | placed cells without taps and fillers |

Release 1.5's figures are in its closing record (runs/2026-12-27-release-1.5.rst), release 1.4's in
runs/2026-12-27-release-1.4.rst, release 1.3's in
runs/2026-12-26-release-1.3.rst, release 1.2's in runs/2026-12-26-release-1.2.rst and release 1.1's in
runs/2026-12-25-release-1.1.rst.


## Power

`make power-report` gives the power of each level and the block from the bench's `idle`, `quarter` and `workload`
runs on the final netlists with the routed parasitics, at the typical corner, which is also the sign-off's power
corner. The window is the bench's, about 400 core cycles, and each partition copy takes its own activity. The report
fails when the block's standard cells and clock tree at full load pass the grade's aim, 106.2 pJ a cycle at the grade's
clock (116.8 mW at 1.1 GHz and 127.4 mW at 1.2 GHz). `make power-breakdown` splits the full-load figure by unit and by
class, and `make checks-1200` runs both at 833 ps.

Release 1.6 reads 113.14 mW at 909 ps and 123.15 mW at 833 ps, 102.8 and 102.6 pJ a cycle, within the plan's
aim of 105.7 pJ and the check's 106.2 pJ. Release 1.5 read 114.08 and 124.17 mW. The partitions are release 1.5's to
0.01 mW; the top's own cells fell from 25.51 to 24.58 mW at 909 ps, mostly repair buffers and logic of the crossbar and
transport (-0.49 mW) and at the partition pins (-0.23 mW), where the rebuilt top's repair took another course. The
breakdowns of both grades are in runs/power/, and the closing record gives the change by class.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs three lanes side by side: the sign-off command's lock, design, bench, coverage and mutant checks of each level
at 909 ps and its lock, design and bench checks at 833 ps (two lanes), and synthesis and the layout flow through
placement of both levels (the top on the routed partition's views) with the equivalence proof of the placed
partition, the top's placement stage on a case whose constraints leave one endpoint unconstrained (it must stop), the
early sign-off of both levels at both grades and the floorplan check. Each level's placement stage stops on an
unconstrained endpoint that it does not list as untimed on purpose (the top lists none). The command ends with a line
that counts the steps passed and failed, and took about 9 minutes (552 s, 13 of 13 steps, at commit `717e005`) on
this machine. .ci/run runs it on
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
  `make checks-eco`, `make mutant-tests-eco` and `make eco-masks` check and compare it. None of them is part of `make
  signoff` or CI, and no revision of release 1.6 exists. They last ran at `450ea3d`, in the scratch revision trial on
  release 1.4's base (runs/2026-12-27-revision-trial.rst).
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

Closed for release 1.6 (closing run `2026-12-27-release-1.6` at `dd266eb`):

- A DEPTH_TOL write leaves the sample-set stream running. The register decode marks the intake entries that hold lanes
  not yet granted when it first sees the write, and performs the write once they have been granted and have reached
  P0, never in the first cycle of the wait. Sets accepted before the request take the old tolerance, as in release
  1.5, and the write is performed 1 to 17 core cycles later than a write to another register (the FMU plan, Register
  port, derives the bound).
- In the bench's `regs` run, the case of DEPTH_TOL writes among beats to eight partitions in every cycle fails on any
  cycle with `in_ready` at 0 and on a beat count short of the cycles, checks the sets accepted before each request on
  the old tolerance and those after the acknowledge on the new one, and bounds each acknowledge from the interface
  (edge 9 after the request's rise at 909 ps, edge 6 in an idle block). It fails on release 1.5's RTL and passes on
  this one. The case of sixteen sets queued behind a DEPTH_TOL write keeps passing and checks the same bound.
- The bench judges its reset checks by the reset's level before the clock edge, so a reset asserted on a core edge
  (one did so at 833 ps once the mended RTL moved the run's events) no longer races the check.
- The FMU interface says again that a DEPTH_TOL write leaves `in_ready` as it is, states the write's wait, and gives
  the flush and BIST figures for an operation that starts before the tenth core edge after a core reset release.
- The mutant check ran on the changed RTL and final bench before the closing call's layout (after the scratch layout
  that wrote the base record), and the bars hold at all four configurations (runs/2026-12-27-stream-tolerance.rst).
- One `make signoff SIGNOFF_ARGS=--record` call on a fresh clone placed where the lock compares, with an empty build
  folder: the base rebuilt equal to its record, SIGNOFF PASS for `fmu_part`, `fmu`, `fmu_part_1200` and `fmu_1200`,
  and every own check passing at both grades, the power report included (5,310 s). On the same build the `--release`
  runs of `fmu_part`, `fmu`, `fmu_part_1200` and `fmu_1200` passed (29, 31, 29 and 31 checks), and `make handoff`
  passed, its pin file equal to the committed one.
- Kept from release 1.5: the register port's mend after a core reset, the top's placement stage stopping on an
  unconstrained endpoint, full-load power within its aim, the top's drop at 1.2 GHz within the 1.80% aim (1.74% VDD,
  1.77% VSS), the top's share of skew inside the 45 ps aim (38.1 to 43.7 ps), the top model's arcs at the block's least
  period, and BIST and the mutant assertions at both grades.

Open, or thin:

- No revision trial (ID 0x03 by the top's metal stage) was run on the bases of releases 1.5 and 1.6. The metal stages
  and their checks are outside `make signoff` and CI, and last ran at `450ea3d` on release 1.4's base.
- The ID stays 0x464D5502, so software cannot tell release 1.6 from releases 1.3 to 1.5 by it.
- The DEPTH_TOL acknowledge is bounded in `clk_reg` edges, so a write that waited somewhat longer than 17 core cycles
  could still pass the traffic and queued cases (a scratch RTL that held the write 20 cycles did; only the idle-block
  bound caught it). No bench case reaches the full 17-cycle wait, which needs two beats of eight lanes for one
  partition in the intake when the write is seen.
- No bench case checks the flush's bound of 40 edges to the first beat (34 in release 1.5's scratch runs), nor the
  flush and BIST figures after a core reset release, which rest on the RTL's branch hold.
- The partition's write clock lead is 31.8 ps at the slow corner but only about 11 ps at the fast one, where hold binds,
  since its branch is mostly wire. 194 hold cells a partition stay on the write data nets.
- Setup at 833 ps stops near 10 ps at both levels after the threshold voltage swap (sign-off +15.2 ps at the partition,
  +10.2 ps at the top; flat +10.1 ps), which leaves less for a metal revision's timing than release 1.3 left.
- Five of the twelve surviving mutants are not answered: fmu_part 25 and 28 and fmu 10, 14 and 91 stay undecided in
  proofs of up to an hour each (runs/2026-12-26-review-runs.rst). Three are caught by the RTL's assertions in `make
  mutant-tests` and four are proved equivalent. The FMU plan, Surviving mutants, lists each one. The sign-off's own
  count still holds them as survivors, since it simulates mutants without assertions.
- The four-state bench keeps its own 909 ps core clock, so the way the core and register clocks meet at 833 ps is seen
  on the netlists only by the sign-off's gate-level bench runs of the 1200 configurations.
- The sign-off's DRC covers sampled windows of the die only, and the register files' figures rest on their typical-only
  view and are estimates.
