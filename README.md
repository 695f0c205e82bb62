# FMU, the antialiasing fragment merger

The FMU is the surface-based antialiasing fragment merger of a desktop GPU's render output unit, built in ASAP7 for
1.1 GHz. It takes eight sample sets a cycle on a 1,024-bit valid/ready stream, steers each by its pixel address to one
of eight identical hardened partitions (`fmu_part`), and merges it into up to four surface records per pixel, held in
two 128x64 register-file macros per slot. A flush resolves the 32x32 tile to RGBA8 colour on a 256-bit stream, eight
pixels a cycle. Settings, flush, status and a per-partition memory BIST sit behind a request/acknowledge register port
on its own 200 MHz clock. The top (`fmu`) holds the intake, arbiter, crossbar, output collection, sequencing and the
register port.

![Placed top: eight partitions in two rows above the crossbar strip](runs/img/fmu_placed.png)

The design is not signed off. It is at the trial-netlist stage: specified, modelled, written at full size, tested, and
placed at both levels. Clock trees, routing, GDS and the whole sign-off have not been run yet.

## Targets and results

Figures come from commit `0ecd834` and the runs named, recorded in [runs/](runs/runs.csv). Placement timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty, on ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| sustained merge rate | at least 8 sample sets a cycle | 8.00 | bench `workload` |
| tile resolve | at most 128 cycles | 128 | bench `workload` |
| macro write after the port | at most 9 cycles | 8 edges, by construction | plan |
| setup at 1.1 GHz, partition | WNS >= 0 after routing | +23.7 ps placed (P2 loop +116 ps); not routed | `2026-12-25-part-place` |
| setup at 1.1 GHz, top | WNS >= 0 after routing | +12.0 ps placed; not routed | `2026-12-25-top-place` |
| top global route | no overflow | 0 overflow, tightest area 111% | `2026-12-25-top-place` |
| hold (SS and FF) | 8 ps uncertainty | open: no clock tree yet | |
| SLVT share | at most 35% of cells | partition 0%, top 2.4% (synthesis) | `2026-12-25-part-place` |
| partition utilization | 54% | 53.8% | `2026-12-25-part-place` |
| channels between partitions | at most 12 um | 11.66 um across, 11.88 um between rows | `2026-12-25-top-place` |
| scan chains | at most 500 flops | partition 8 of 419, top 13 of 469 and 1 of 79 | placement runs |
| skew through the hierarchy | within 100 ps | open: no clock tree yet | |
| idle and quarter-load power | at most 15% and 40% of full load | open: no final netlist yet | |
| static IR drop | at most 3% per rail at 1.25 x full load | open: no routed grid yet | |
| equivalence of placed netlists | proved | both levels proved equal to the RTL | CI |
| size (estimates) | partition 25,000 cells, top 15,000 | partition 19,013, top 16,528 (synthesis) | `2026-12-25-part-synthesis` |

`SURFACE_SLOTS` is 4 (64 macros), set from the first synthesis to bring the partition nearest its planned size.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the sign-off command's lock, design, bench and mutant checks at both levels, synthesis and the layout flow
through placement of both levels, the equivalence proof of the placed partition, the early sign-off of both levels and
the floorplan check, and ends with a line that counts the steps passed and failed. `make place-part`, `make place-top`
and the other targets are in the Makefile and its includes. build/ is a scratch folder. Everything in it is rebuilt
from the committed files.

The project needs the `signoff` command (version 1.6d), which is the project's sign-off, together with the ASAP7
platform of OpenROAD-flow-scripts, OpenROAD, Verilator and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- doc/interface.rst: the FMU interface, what is seen at the ports and registers.
- doc/plan.rst: the FMU plan, with the pipeline, floorplan, clocking and the derived sizes and margins.
- doc/design_review.rst: the review findings and the tests or runs that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the table of layout runs and a record of each run that decided something.

## Status

Closed: the specification, the reference model, the full RTL at both levels, the testbench with its twelve runs, the
constraints of both modes, synthesis, and placement of both levels with their scan chains.

Open: clock trees, routing, GDS, the partition's timing views, hold, skew, power, IR, DRC and LVS, coverage, and the
whole sign-off. The RTL is not frozen.
