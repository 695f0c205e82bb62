# FMU, the antialiasing fragment merger

The FMU is the surface-based antialiasing fragment merger of a desktop GPU's render output unit, built in ASAP7 for
1.1 GHz. It takes eight sample sets a cycle on a 1,024-bit valid/ready stream, steers each by its pixel address to one
of eight identical hardened partitions (`fmu_part`), and merges it into up to four surface records per pixel, held in
two 128x64 register-file macros per slot. A flush resolves the 32x32 tile to RGBA8 colour on a 256-bit stream, eight
pixels a cycle. Settings, flush, status and a per-partition memory BIST sit behind a request/acknowledge register port
on its own 200 MHz clock. The top (`fmu`) holds the intake, arbiter, crossbar, output collection, sequencing and the
register port.

![Routed top: eight partitions in two rows above the crossbar strip](runs/img/fmu_final.png)

**The design is not signed off.** Both levels have been taken to GDS and through the whole sign-off. The partition
fails only its static IR drop. The top fails DRC on via spacing in its M6 to M7 grid, its crossing check on the
register port's resets and its mutant check, and its levels check waits for the partition. The RTL is not frozen.

## Targets and results

Layout figures come from the layout of commit `0206ac1`, built by the make targets at both levels, with the whole
sign-off of the partition (run `2026-12-25-part-signoff`) and of the top (run `2026-12-25-top-route`), recorded in
[runs/](runs/runs.csv). Timing is extracted, at SS 0.63 V 100 C and FF, with 5% derates and 27 ps setup uncertainty.
Paths through the register files rest on their typical-only view and are estimates.

| target | specification | partition | top | run |
|---|---|---|---|---|
| sustained merge rate | at least 8 sample sets a cycle | | 8.00 | bench `workload` |
| tile resolve | at most 128 cycles | | 128 | bench `workload` |
| macro write after the port | at most 9 cycles | | 8 edges, by construction | plan |
| setup at 1.1 GHz, slow corner | slack >= 0 | +36.4 ps | +29.5 ps, flat +31.9 ps | whole sign-off, `make check-flat-timing` |
| hold, worst corner | slack >= 0 | +5.9 ps | +6.6 ps, flat +7.5 ps | whole sign-off, `make check-flat-timing` |
| skew, flat through the hierarchy | within 100 ps | 20.0 ps (share 30 ps) | 54.2 ps (share 70 ps); flat 61.8 ps | `make check-skew` |
| SLVT share | at most 35% of cells | 6.7% | 16.2% (block 9.0%) | `make check-slvt` |
| partition utilization | 54% | 53.8% placed | | placement |
| channels between partitions | at most 12 um | | 11.66 and 11.88 um | placement |
| idle power, standard cells | at most 15% of full load | | 1.6% (2.25 of 144.8 mW) | `make check-power` |
| quarter-load power | at most 40% of full load | | 33.4% (48.3 mW) | `make check-power` |
| static IR drop at full load | partition 0.5%, top 1.9% | 0.82% VDD, 0.89% VSS (open) | pass | whole sign-off |
| scan chains | at most 500 flops | 8 of 418 to 419 | 13 of 469, 1 of 79 | `make check-scan` |
| DRC and LVS | clean | pass | LVS pass; DRC 52,174 V6 spacing markers (open) | whole sign-off |
| size (estimates) | 25,000 and 15,000 cells, about 215,000 in all | 22,761 | 57,351 (block 239,439) | final netlists |

`SURFACE_SLOTS` is 4 (64 macros), set from the first synthesis to bring the partition nearest its planned size. The top
is far over its estimate because of hold and repair buffers on its long clock tree to the back row.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the sign-off command's lock, design, bench and mutant checks at both levels, synthesis and the layout flow
through placement of both levels (the top on the routed partition's views), the equivalence proof of the placed
partition, the early sign-off of both levels and the floorplan check, and ends with a line that counts the steps
passed and failed. It takes about an hour on four threads.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff` on the partition and then the top, and runs
the project's own checks (flat timing and skew, SLVT share, four-state reset check, scan shift through every chain,
power ratios). build/ is a scratch folder, and everything in it is rebuilt from the committed files.

The project needs the `signoff` command (version 1.6d), which is the project's sign-off, together with the ASAP7
platform of OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- doc/interface.rst: the FMU interface, what is seen at the ports and registers.
- doc/plan.rst: the FMU plan, with the pipeline, floorplan, clocking and the derived sizes and margins.
- doc/design_review.rst: the review findings and the tests or runs that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the table of runs and a record of each run that decided something.

## Status

Closed: the specification, the reference model, the full RTL at both levels, the testbench with its twelve runs, the
constraints of both modes, synthesis, and the layout of both levels to GDS with scan chains, clock trees and hand-off
views.

Open, each with its figure in signoff/pending:

- the top's DRC: V6 spacing in the grid's via arrays where the M7 straps meet the partitions' M6 pins
- the partition's static IR drop, 0.82% and 0.89% against its 0.5% share, at the north row of register files
- the top's crossing check: the register port's flops take their synchronous reset straight from the clk_reg reset
  synchronizer, which the check reads as the raw reset reaching them, and one scan chain ends on the first stage of
  the core reset's synchronizer into clk_reg
- the top's mutant check, 23 of 30 caught against a bar of 26
- RTL freeze, and the ECO stage for the last violations
