# FMU, the antialiasing fragment merger

The FMU is the surface-based antialiasing fragment merger of a desktop GPU's render output unit, built in ASAP7 for
1.1 GHz. It takes eight sample sets a cycle on a 1,024-bit valid/ready stream, steers each by its pixel address to one
of eight identical hardened partitions (`fmu_part`), and merges it into up to four surface records per pixel, held in
two 128x64 register-file macros per slot. A flush resolves the 32x32 tile to RGBA8 colour on a 256-bit stream, eight
pixels a cycle. Settings, flush, status and a per-partition memory BIST sit behind a request/acknowledge register port
on its own 200 MHz clock. The top (`fmu`) holds the intake, arbiter, crossbar, output collection, sequencing and the
register port.

![Routed top: eight partitions in two rows above the crossbar strip, under the M8 and M9 power straps](runs/img/fmu_final.png)

**Both levels pass the whole sign-off (SIGNOFF PASS): the partition in run `2026-12-25-part-signoff-3` and the top,
with the partitions' own figures, in run `2026-12-25-top-signoff`.** What is still open is listed under Status.

## Targets and results

Layout figures come from the layouts of commit `e9730e0`, built by the make targets at both levels: the partition's
whole sign-off (run `2026-12-25-part-signoff-3`) and the top's (run `2026-12-25-top-signoff`), recorded in
[runs/](runs/runs.csv), and the project's own checks on the same layouts. Timing is extracted, at SS 0.63 V 100 C and FF,
with 5% derates and 27 ps setup uncertainty. Paths through the register files rest on their typical-only view and are
estimates.

| target | specification | partition | top | run |
|---|---|---|---|---|
| sustained merge rate | at least 8 sample sets a cycle | | 8.00 | bench `workload` |
| tile resolve | at most 128 cycles | | 128 | bench `workload` |
| setup at 1.1 GHz, slow corner | slack >= 0 | +32.4 ps | +32.0 ps; flat +29.8 ps | whole sign-off, `make check-flat-timing` |
| hold, worst corner | slack >= 0 | +7.1 ps | +9.3 ps; flat +8.0 ps | whole sign-off, `make check-flat-timing` |
| skew, flat through the hierarchy | within 100 ps | 17.3 to 22.0 ps (share 50 ps) | 42.9 to 47.5 ps (share 50 ps); flat 47.0 to 55.9 ps | `make check-skew` |
| static IR drop at full load | partition 0.5%, top 1.9% | 0.37% VDD, 0.40% VSS | 1.84% VDD, 1.76% VSS | whole sign-off |
| power at full load (sign-off's workload) | | 65.4 mW, 56.0 of it macros | 547.7 mW, 523.1 of it the partitions | whole sign-off |
| idle power, standard cells | at most 15% of full load | | 1.6% (2.31 of 146.6 mW) | `make check-power` |
| quarter-load power | at most 40% of full load | | 33.4% (48.9 mW) | `make check-power` |
| SLVT share | at most 35% of cells | 6.3% | 14.5% (block 8.3%) | `make check-slvt` |
| partition utilization | 54% | 53.8% placed, 56% after the tree and repair | | placement, final report |
| channels between partitions | at most 12 um | | 11.66 and 11.88 um | placement |
| scan chains | at most 500 flops | 8 of 418 to 419 | 13 of 468 to 469, 1 of 80 in `clk_reg` (78 in the block) | `make check-scan` |
| DRC and LVS | clean | pass | pass | whole sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 26 of 30, 18 of 20 | whole sign-off |
| line and branch coverage | at least 90% | 100%, 100% | 99.7%, 99.2% | whole sign-off |
| size (estimates) | 25,000 and 15,000 cells, about 215,000 in all | 22,790 | 59,837 (block 242,157) | final netlists |

`SURFACE_SLOTS` is 4 (64 macros), set from the first synthesis to bring the partition nearest its planned size. The top
is far over its estimate because of hold and repair buffers on its long clock tree to the back row.

The static IR maps of both levels, drawn from the sign-off's node voltages by `make ir-maps` (VDD above VSS; blue no
drop, red the level's share, grey no node), are in runs/img (`fmu_part_ir.png`, `fmu_ir.png`).

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, synthesis and the layout
flow through placement of both levels (the top on the routed partition's views), the equivalence proof of the placed
partition, the early sign-off of both levels and the floorplan check, and ends with a line that counts the steps
passed and failed. It takes about half an hour on four threads.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff` on the partition and then the top, and runs
the project's own checks (flat timing and skew, SLVT share, four-state reset check, scan shift through every chain,
power ratios). The top's layout flow has an ECO stage on the routed database (`make eco-top`), which repairs only
where setup or hold still fail on the extracted wires. build/ is a scratch folder, and everything
in it is rebuilt from the committed files.

The project needs the `signoff` command (version 1.6d), which is the project's sign-off, together with the ASAP7
platform of OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout, ImageMagick and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- doc/interface.rst: the FMU interface, what is seen at the ports and registers.
- doc/plan.rst: the FMU plan, with the pipeline, floorplan, clocking, power grid, the derived sizes and margins, the
  surviving mutants and the RTL status.
- doc/design_review.rst: the review findings and the tests or runs that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the table of runs and a record of each run that decided something.

## Status

Closed: the specification, the reference model, the RTL at both levels (frozen; see the plan, RTL status), the
testbench with its twelve runs, the constraints of both modes, synthesis, and the layout of both levels to GDS with
scan chains, clock trees, an ECO stage at the top and hand-off views; the whole sign-off of both levels; the project's
own checks (flat timing and skew, SLVT share, four-state reset, scan shift through every chain, power ratios). The
pending list (signoff/pending) is empty.

Open, or thin:

- The top's static drop is 1.84% against its 1.9% share, with each register file drawing about 7 mW in the sign-off's
  power (its view's own power plus the specification's 1.5 mW), where the plan first took 1.5 mW. The margin is
  0.06 points.
- The top's skew share holds (42.9 to 47.5 ps against 50 ps) only after the ECO stage's clock balance; the tree
  builder's own tree read up to 52.4 ps once routed.
- Four of 30 mutants survive at each level, and two (top) and three (partition) of 20 in control logic, within the
  bars. The top's are read and named in the plan (Surviving mutants); the partition's are named only in its run's
  report. None is answered by a test.
- Paths through the register files are timed on their typical-only view, so those slacks are estimates.
- The four-state check runs on the RTL only, not on the netlists.
- The DRC deck runs on the windows that the sign-off draws (266 of 1,326 at the top, 36 of 108 in a partition).
