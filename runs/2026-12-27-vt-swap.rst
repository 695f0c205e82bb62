Threshold voltage swap after routing
====================================

Release 1.3 was closed at 833 ps with SLVT allowed in synthesis and layout, and SLVT ended as 19.9% of
the partition's cells and 13.9% of the top's. At the typical corner those cells leak 0.45 mW of the
block's 0.52 mW, and at the slow corner 2.76 mW of 3.48 mW (runs/power/breakdown-1.3-1100.txt). Most
of them sit on paths that kept tens of picoseconds after routing, so they were faster than they needed
to be.

We added a stage, ``vt_swap``, between the partition's route and final stages and between the top's
ECO and final stages (commit ``32fa1f8``). It works on the extracted route, with the same extraction as
the level's own final or ECO stage, and changes masters only. Every ASAP7 flavour has the same outline,
pins and metal (the stage checks each pair), so no wire moves and the final stage places fillers and
writes the GDS as before.

How it swaps
------------

- Every SLVT cell is tried, except spares and ties, registers, clock cells (tree buffers, clock gates
  and every cell on a clock net) and, in the partition, the logic between the ports and their first
  registers. The last keeps the partition views' port arcs, so the top stays closed against them.
- A first pass moves cells to LVT in rounds with falling thresholds (150 ps down to 12 ps): each round
  swaps every cell whose worst path has at least the threshold, re-times, and gives swaps back on paths
  that fell under their floor, the slowest arcs first. A second pass moves the cells it swapped on to
  RVT, down to 31 ps only, since RVT saves a tenth of what LVT does for about twice the delay.
- The floors are 10 ps of setup at the slow corner and a hold guard (10 ps in the partition, the route
  stage's margin; 18 ps at the top, the ECO stage's 6 ps plus its 12 ps early launch of the sample
  and ready ports). An endpoint already under a floor may not lose anything.
- Pins newly over their slew or capacitance limit give back the swaps beside them. The stage saves
  its database only if the final check finds no endpoint under its floor and no new violator;
  otherwise it keeps ``unmet.odb`` and stops.

The stage is deterministic: two runs of each level gave the same report and the same GDS.

Results
-------

The trial ran on release 1.3's seeded databases at 2 threads: ``make -o build/fmu_part/route/routed.odb
-o build/fmu/eco/eco.odb gds-part gds-top``. The partition's views were written again from the swapped
partition, and the top's stage timed against them.

.. code-block:: text

   fmu_part  swapped: SL to R 735, SL to L 2352
   fmu_part  after   worst setup 10.02 ps (slow), 10.02 ps (all scenes); worst hold 6.93 ps (fast), 6.93 ps (all scenes)
   fmu       swapped: SL to R 3388, SL to L 283
   fmu       after   worst setup 10.71 ps (slow), 10.71 ps (all scenes); worst hold 6.46 ps (fast), 6.46 ps (all scenes)
   figures: period_ns=0.833 setup_slack_ns=0.014676 hold_slack_ns=0.006959 timed_endpoints=14814 exceptions=4 excepted_endpoints=0

=================================================== ================= ================= ==================
figure                                              release 1.3       after the swap    source
=================================================== ================= ================= ==================
partition SLVT share                                19.9%             6.3%              ``make check-slvt``
top SLVT share                                      13.9%             2.0%              ``make check-slvt``
block SLVT share                                    19.0%             5.7%              ``make check-slvt``
partition setup, slow, router                       +23.7 ps          +10.0 ps          final report
partition setup and hold, sign-off at 833 ps        +28.4, +7.0 ps    +14.7, +7.0 ps    ``--only timing``
top setup, slow, router                             +22.7 ps          +10.7 ps          final report
hold, fast, router: partition, top                  +6.9, +6.5 ps     +6.9, +6.5 ps     final reports
flat setup (slow) and hold (fast) at 833 ps         +23.8, +6.5 ps    +10.0, +6.5 ps    ``make check-flat-timing``
setup endpoints under 20 ps: partition, top         0, 0              442, 59           stage reports
slew and capacitance violators                      0                 0                 stage reports
partition view's minimum period                     809.3 ps          822.9 ps          slow view
block standard-cell leakage, typical                0.446 mW          0.221 mW          stage reports
block standard-cell leakage, slow                   2.99 mW           1.66 mW           stage reports
=================================================== ================= ================= ==================

The leakage figures add the top and eight partition copies from the router's ``report_power`` with its
default activity, so they are relative. The same reports read the vectorless total of the standard
cells 1.9% lower in the partition and 1.7% lower at the top, mostly internal power. The bench's power
report has not been run on the swapped layout and will decide the full-load figure.

Clock skew at every corner is what release 1.3's final reports gave, since no clock cell changed.

Checks of the stage
-------------------

The final check was seen to fail on bad input, in scratch runs that are not part of the project:

- with the undo step disabled, the partition's stage ended with ``FAULT 307 endpoints under their setup
  floor`` and exit 1, and kept ``unmet.odb``;
- with the slew undo disabled and a 45 ps transition limit set for the run, it ended with ``FAULT 1238
  pins newly over their slew or capacitance limit``. With the undo on, the same run gave back 1,353
  swaps and passed.

That last run also showed that a swap given back for slew can slow another path through its input load,
so the two undo steps now take turns until neither finds anything.

Open points
-----------

- The trial kept the top's placement, tree, route and ECO from release 1.3 (``make -o``). A clean build
  redoes them against the new views, so the top's figures will move.
- The GDS of both levels no longer equals the base record (signoff/base_gds.sha256), so the closing
  call's record check fails until the record is written again from the new base.
- Not run: the power report on the bench's workload, the whole sign-off of either level, the top's
  sign-off timing, ``make check-skew``, equivalence and netlist simulation of the swapped netlists, and
  the DRC deck on the new GDS (flavours now meet in new places, though release 1.3 already mixed them).
- The swap spends setup slack: 442 partition endpoints and 59 top endpoints now lie within 10 ps of the
  10 ps floor, where none did. The 909 ps grade has 76 ps more on flop-to-flop paths.
- The rounds are greedy: a cell given back is never tried again, and the estimate of what a swap cost
  (30% of the arc's delay) is a rule of thumb, so some cells stay SLVT that could move.
