FMU design review
=================

Findings R1 to R8 were raised against the first plan, and S1 to S5 against the plan after those fixes. Each was shown
with a concrete failing case. The fixes are in the FMU plan and the FMU interface, and no target of the specification
was eased. The status gives the runs that have passed, from commit 0ecd834 on, and what is still open. The bench runs are named as given to ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 18 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - ``reg_wdata`` went from its pin straight into a core register. With the 2 ns input delay and the 0.9 ns crossing
       bound the slack was about -1.1 ns before any wire, and ``reg_rdata`` had the same fault.
     - high
     - All register-port pins are registered in ``clk_reg`` flops beside the west pins, and crossings run flop to flop.
     - the early sign-off of ``fmu`` (``make early-top``)
     - early sign-off of ``fmu`` passed (constrained, exceptions, sdc); routed timing and crossings passed in the top's
       whole sign-off (run ``2026-12-25-release-top``)
   * - R2
     - The core set done for an ID read and ``rst_core_n`` fell 1 ns later. A ``clk_reg`` edge that had already sampled
       done raised ``reg_ack`` about 5 ns later, with the read data cleared, while the core was in reset.
     - high
     - The core reset is synchronized into ``clk_reg`` and holds ``reg_ack`` low. A request still waiting for its
       acknowledge is served once the core is out of reset, and one already acknowledged is not served again.
     - ``reset_core``
     - ``reset_core`` passes
   * - R3
     - The synchronizer released at edge n and the intake's reset register at n+1. ``in_ready`` was 1 in that cycle,
       and a beat taken at n+1 was dropped by flops still in reset.
     - high
     - Each ready is forced low by the synchronizer output during assertion and by the same registered reset stage as
       the logic behind it.
     - ``reset_core``, ``reset_reg``, ``reset_both``
     - ``reset_core``, ``reset_reg`` and ``reset_both`` pass
   * - R4
     - Records are read at t+1 and written at t+5, so four distances are stale, and the bypass had sources for three.
       Lanes 0 to 4 of one beat went to partition 0 at pixels 5, 6, 7, 8 and 5. Lane 4 merged against pixel 5 as it
       was before lane 0, and its write erased lane 0's coverage. At d = 2 the colour loop blended against a colour
       that had already left P3.
     - high
     - A source for each distance. d = 4 comes from a copy of the record written on the previous edge, which also
       gives P3 its colour at d = 2 (FMU plan, section Merge pipeline). From release 1.1 the copy is loaded only when
       one of these two readers follows.
     - ``collide`` (d = 1 to 5 against the model)
     - ``collide`` passes, in all eight partitions
   * - R5
     - A full pixel held 0x01, 0x06 and 0x38. Set A matched the first record (now 0xC1), and set B, a cycle later,
       lay behind all three with coverage 0xFF. Counts prepared from B's stale read evicted the first record and lost
       three samples, where B owns no sample and must go.
     - high
     - The records' sample counts are computed inside the P2 loop from the forwarded coverage, within the loop's
       budget.
     - ``collide``, placed timing of the P2 loop
     - ``collide`` passes; the placed P2 loop had +116 ps at the slow corner, and the routed partition passed its
       timing in its whole sign-off (run ``2026-12-25-release-part``)
   * - R6
     - The strip was sized for about 500 crossing wires. A beat from an odd row sends the four left lanes to right
       partitions and the four right lanes to left ones at full rate, 1,024 data wires (2,048 if each partition mux
       reads both intake entries). A 30 um strip has 625 M4 and 469 M6 tracks, 94% used before local routing.
     - high
     - Entry select per lane and pre-select per half bring the count to about 1,030. The strip grows to 56 um and
       the die to 486 x 243 um, with 110 x 85 um partitions (503.28 x 251.64 um and 114.48 x 89.64 um once sized from
       the first synthesis).
     - the top's first global route, ``workload`` (beats from odd rows at full rate)
     - global route after the top's placement had no overflow; the routed top has no router marker and passed the
       sign-off's routing check (run ``2026-12-25-release-top``)
   * - R7
     - With ``SURFACE_SLOTS`` = 4 a fourth insert took a 2-bit count from 3 to 0, and the pixel read as empty.
     - medium
     - The count has $clog2(``SURFACE_SLOTS`` + 1) bits (``COUNT_W``).
     - ``collide`` (fills each slot of a pixel and inserts past it), ``scripts/slots_check.sh``
     - ``collide`` and ``scripts/slots_check.sh`` (2 and 4 slots) pass
   * - R8
     - P0's registers are the partition's port registers, gated by their stage's valid. Opening that gate for edge 3
       needed ``ss_valid`` a cycle early, on a path from the top's transport register across the pin into a clock
       gate. Clocking P0 in every cycle instead was missing from the quarter-load estimate.
     - medium
     - The top sends ``ss_early_valid`` from the grant register, registered at the partition pin, as P0's gate enable.
     - the early sign-off of ``fmu_part`` (``make early-part``), the quarter-load power figure (planned)
     - early sign-off of ``fmu_part`` passed; quarter load is 33.4% of full load (``make check-power``, this pass's
       layouts)
   * - S1
     - Eviction used sample counts taken before hidden samples were removed. With slots full at z = 10 (0x0F), z = 20
       (0x30) and z = 30 (0xC0), a new set at z = 40 with coverage 0xFF evicted a visible record, though the newcomer
       is fully hidden.
     - high
     - Evict on the counts of visible samples after the update. A newcomer that owns no visible sample is dropped
       (FMU interface, section Merge, steps 3 to 6).
     - ``collide``
     - ``collide`` passes
   * - S2
     - The power grid assumed two bumps in each 50 um square, from a 50 um grid per rail offset by 25 um. That is
       twice the bumps that a 50 um pitch allows.
     - high
     - One 50 um grid with VDD and VSS in a checkerboard, 25 bumps a rail, and the straps sized from it (FMU plan,
       section Power grid and IR).
     - the IR analysis of the first full sign-off pass, with these bumps as sources (planned)
     - bumps written as one checkerboard grid by the top's floorplan; with the partitions' power counted, the top's
       static drop is 1.71% (VDD) and 1.67% (VSS) against 1.9% (run ``2026-12-25-release-top``)
   * - S3
     - The arbiter could grant one lane from both intake entries, while the crossbar carries one. Beat A sent lanes
       0 to 3 and 4 to 7 to partitions 0 to 3, and beat B lanes 4 to 7 to partitions 4 to 7. With A's and B's lanes 4
       to 7 granted in one cycle, one set of each pair was lost.
     - high
     - A lane of the newer beat is blocked while the same lane of the older beat is granted, and its partition waits.
     - ``collide``
     - ``collide`` passes
   * - S4
     - A core reset dropped ``reg_ack`` asynchronously to ``clk_reg``, so a requester could sample it inconsistently and
       hang.
     - high
     - ``reg_ack`` changes only at ``clk_reg`` edges. The core's done clears and crosses through a synchronizer, the
       core's read data register has no reset, and the minimum core reset covers the delay.
     - ``reset_core``
     - ``reset_core`` passes
   * - S5
     - Nothing held ``out_valid`` low at the start of a core reset. From a random power-up state with ``out_valid`` and
       ``out_ready`` at 1, beats were transferred during reset.
     - high
     - ``out_valid`` is forced low by the same reset signals as ``in_ready``.
     - ``reset_core``, ``reset_both``
     - ``reset_core`` and ``reset_both`` pass

Release 1.1
-----------

Release 1.1 cuts full-load power in the partition: the occupancy table is clocked by pixel groups, the write copy is
loaded only when it will be read, and slots past a pixel's record count are read as zeros. Hold is repaired with the
RVT delay cells, and in the partition only after global routing. That change to the clock structure and the pipeline
was reviewed in the same way, against the RTL at commit 068e974 and the flow at 060993b. The review compared the new
partition with the old one at every edge in a harness of its own (18 seeds, about 1.9 million merges, no mismatch)
and worked these cases without a fault: merges to one pixel at d = 1 to 5 with and without a count change, P3 colours
taken from the copy, the first merge after reset, resets of 1 to 25 cycles in traffic, resolve and BIST, a resolve
step or BIST start at the tightest legal gap to merges, a clear on the same edge as a write (excluded by the RTL's
assertions ``resolve_when_idle`` and ``bist_when_idle``), inserts into slots that were not live, eviction on overflow,
scan shift and capture through the 16 new gates, the occupancy gate enables' timing, and ``SURFACE_SLOTS`` of 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 18 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - The resolve sum's inputs were held at zero unless ``load_sum``. Its registers load only with ``load_sum``, so
       synthesis dropped the gating as don't-care logic: 5,000 cycles of merges without a resolve step toggled the
       1,776 cells of the sum 756,696 times, against 756,438 before the change.
     - power only
     - The gating was taken back (commit 0451484), and the plan no longer claims it.
     - synthesis of the partition (same netlist with and without it), ``make power-breakdown``
     - closed
   * - P2
     - The RTL changed after its freeze, with no whole sign-off, run record or plan update behind it, and the plan's
       d = 4 row and the partition's list of gates described the release 1.0 copy.
     - documentation
     - The plan, this table and the run records follow the change, and both levels are signed off again in one closing
       call.
     - the release 1.1 closing run (``2026-12-25-release-1.1``)
     - closed: both levels passed in one ``make signoff`` call, with every own check
   * - P3
     - With the clock-tree stage's hold repair dropped, all of the partition's hold repair (about 1,700 buffers in the
       earlier layouts) came after its last setup repair, with no setup margin and no ECO stage after it.
     - timing
     - The partition's hold repair keeps 5 ps of setup slack (commit 6645ab2), and frees only the RVT delay cells.
     - the partition's routed timing in the closing run
     - closed: the partition's setup +23.9 ps and hold +3.1 ps in its whole sign-off (run
       ``2026-12-25-release-1.1-part``)


Release 1.2
-----------

Release 1.2 adds to the base what a metal revision needs (spare cells at both levels, the revision field of tie-cell
pairs and a synthesis margin on the partition's output registers), and its first revision as an ECO: the resolve rounds
to nearest and the ID reads 0x464D5502. The plan's section on metal revisions was reviewed against the requirements and
the FMU interface before the base was laid out for its record, by working the rounding change through it. T1 to T4 came
from trial layouts of the change on scratch bases (``2026-12-26-eco-stage``), M1 to M5 from the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 18 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - The output stage's 11-bit add came out of synthesis as a ripple of full adders, with 81 ps of slack at the colour
       registers after layout. The rounding's five spare gates need about 260 ps, and the first trial missed by 876 ps.
     - high
     - Synthesis finishes every path into the partition's output registers 450 ps inside the period (146 more cells).
       They then have 350 ps or more after layout.
     - the revision's changed paths (``changed_paths.rpt``) and the sign-off's slack on ``fmu_part_eco``
     - closed: the revision's changed paths read +29.1 ps, and its partition passes the sign-off
   * - T2
     - Binding each gate to the nearest free spare, scarcest kind first, spread one channel's gates over groups up to
       85 um apart, and the changed path read -313 ps.
     - high
     - Late gates bind first, then moves and swaps shorten the change's wires, then the gates on the worst changed path
       move and swap by their slack on placement estimates.
     - the revision's changed paths
     - closed on the trial base: -313, -3 and then +30.9 ps
   * - T3
     - Each spare group's tie cell and its net were both named ``spare_gNN_tie``, and the sign-off's netlist reader
       stopped on the revision's equiv, rtl, structure and frozen checks.
     - high
     - The tie cell is named ``spare_gNN_tielo``.
     - the sign-off's structure, equiv and lvs on a base with spares
     - closed: structure passes at both levels, equiv and lvs at the partition
   * - T4
     - The revision wrapper's tie cells have no Verilog model in the kit's sequential file, and the mutant tests' bench
       no longer built.
     - medium
     - The bench and the simulator read the kit's combinational models too.
     - ``make mutant-tests`` and ``make mutant-tests-eco``
     - closed: the revision's mutant tests catch 3 of 3
   * - M1
     - Release 1.1 has no spares and no tie pairs, so its parts cannot take this revision, and a base that gains them
       is a new base that was never signed off.
     - high
     - The spare build is the base of release 1.2, with its own whole sign-off and a committed GDS record, and
       ``make signoff`` stops when a rebuilt base differs from the record. Parts of release 1.1 need a base respin for
       any change.
     - ``make check-base-gds`` (its case of wrong sums is rejected) and the base's record run
     - closed: the base's GDS is recorded, and the one-call closing run (``2026-12-26-release-1.2``) rebuilt it to the
       same bytes and passed at all four configurations
   * - M2
     - The plan's budget table added to 1,080 ps against 1,035 to 1,045 ps required, while it claimed 0 to 40 ps left,
       and it gave 112 gates and hops of up to 30 um where the trial had 120 gates, 71 of them more than 30 um away.
     - medium
     - The table holds the trial's measured figures, and the revision's sign-off slack is the criterion.
     - the plan's budget table
     - closed
   * - M3
     - The round bit's gates read the low bits of the half sums, which start the adder's own paths. Bound last and far
       away, they loaded ``far_sum_q[3][1]`` with 14 fF and 183 ps of slew.
     - medium
     - Base nets that new gates read count four times in the binding, and the timing refinement times the whole path
       from those registers.
     - the revision's changed paths
     - closed: the changed paths meet (+29.1 ps), with ``far_sum_q[3][1]`` still at 15 fF and 147 ps clock to
       output, inside the budget
   * - M4
     - After the rounding, no free XOR2 stands within 29 um of the resolve's registers, and the mix's OAI21, AOI22 and
       BUFx2 go unused by it.
     - medium
     - None in the base. The grid follows the floorplan and the logic's density and was not chosen for this change, and
       the mix is the one a logic change in this design needs. A second change near the resolve would take spares
       30 um and more away, as this one does, and the record lists what is left.
     - the revision's run record (spares used and left)
     - accepted
   * - M5
     - Comments gave 300 ps for the synthesis margin and a weight of three for late nets, where the code used 450 ps
       and four, and the x2 choice named a gate with two loads.
     - low
     - Comments and the x2 choice follow the code and the loads.
     - reading
     - closed

Release 1.3
-----------

Release 1.3 is a new base, closed at 833 ps and signed off at 909 and 833 ps, with revision 2's rounding in its RTL.
S1 to S5 below were raised against the plan of the 1.2 GHz grade before any layout at 833 ps (they are not the S
findings of the first plan above). G1 to G8 came from a review of the plan's section on speed grades, and of the code
that implements it, by a reviewer who had no part in either, after the first layouts at 833 ps and before the closing
run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 18 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The top's drop scales from 1.72% to about 1.88% of its 1.9% share at 1.2 GHz, and the known grid fix (closer
       M7 straps over the front row) broke the skew share in release 1.1's trials.
     - high
     - The sign-off's power and IR of both 1200 configurations on release 1.2's layouts first, a grid plan that aims at
       1.80%, and any grid change judged by an IR run and its skew together.
     - run ``2026-12-26-grade-1200``; ``fmu_1200`` ir
     - open: the closing run reads 1.86% (VDD) and 1.78% (VSS) at 1.2 GHz, inside the locked 1.9% (``fmu_1200`` ir passes) and over the 1.80% aim on VDD
   * - S2
     - The bench was locked after function runs alone, the partition's mutants stand on the bar, and an RTL speed fix
       redraws the mutants of what it touches.
     - medium
     - Coverage and mutants at all four configurations on the folded sources, and each RTL change mutant-checked before
       a layout is built from it.
     - run ``2026-12-26-grade-1200``; the closing run
     - closed: 26 of 30 and 17 of 20, 27 of 30 and 18 of 20 at both grades; the lane gates moved no mutant
   * - S3
     - A draft allowed 5% more energy a cycle than release 1.1's aim.
     - medium
     - 106.2 pJ a cycle at both grades, 116.8 and 127.4 mW, in the power report's check.
     - ``make power-report``, ``make checks-1200-power``
     - open: the closing run reads 117.60 and 127.98 mW, 0.7% and 0.5% over, so the power report fails at both grades and the aim stays
   * - S4
     - CI checked only the 909 ps constraints while the layout is built against 833 ps.
     - medium
     - CI runs lock, design, bench and the early runs of ``fmu_part_1200`` and ``fmu_1200``.
     - CI
     - closed
   * - S5
     - A uniform margin at 909 ps is false for the partition's boundary paths and for ``clk_reg`` paths.
     - low
     - The 909 ps figures are given as measured.
     - the 909 ps sign-off runs
     - closed
   * - G1
     - The 833 ps top is 499.8 um wide, and the bump count floor(width / pitch) gave 45 bumps, where the plan has 50.
       The committed bump file, which the IR analysis reads, still held release 1.2's die.
     - high
     - Bumps are counted by whole pads on the die (ten by five), and the bump file is written again from the layout.
     - the sign-off's ``rebuilt`` and ``ir`` at ``fmu`` and ``fmu_1200``
     - closed: 50 bumps on the 499.8 um die, and ``rebuilt`` and ``ir`` pass at ``fmu`` and ``fmu_1200`` in the closing run
   * - G2
     - Nothing enforced flat hold of +4 ps at the fast corner: the flat check failed only below zero.
     - high
     - The flat check fails fast-corner hold under 4 ps, with a case that it must reject. The top repairs hold 6 ps past
       zero in its ECO stage.
     - ``make check-flat-timing`` at both grades
     - closed: flat hold +6.5 ps at the fast corner at both grades, and the case is rejected
   * - G3
     - The levels' 50 ps shares of skew were printed, never judged.
     - medium
     - The skew check fails a level over its share, with the case that it must reject.
     - ``make check-skew``
     - closed: partition 15.6 to 18.8 ps and top 41.6 to 45.0 ps at every corner, and both cases are rejected
   * - G4
     - The early-sink buffers of the ECO stage move single flops, so scan hops from their undelayed neighbours set the
       top's worst hold, and three partitions' pins take a buffer, which costs hold into them and setup out of them.
     - medium
     - The stage repairs hold after the balance, in its rounds on the extracted route, and the costs are measured in
       the run record of the layouts at 833 ps.
     - the top's ECO rounds; ``make check-flat-timing``
     - closed: the first ECO round read -2.7 ps of hold after the balance, and the rounds ended at +6.5 ps; top setup +20.8 ps at 833 ps
   * - G5
     - The plan gave no power budget at 1.2 GHz, and the power report's failing case was over both aims.
     - medium
     - The plan's power section gives the aim at each grade and what the speed cost.
     - ``make power-report`` at both grades
     - open: 0.7% and 0.5% over the aim; the plan and the closing record give the cost by class
   * - G6
     - The 1.80% aim of S1 stays unmet, and the plan named no grid change that costs the clock nothing.
     - medium
     - Open: the closer M7 straps broke the skew share again, and the grid is release 1.2's.
     - ``fmu_1200`` ir
     - open: 1.86% on VDD at 1.2 GHz
   * - G7
     - The figures of the layouts at 833 ps had no run record, and a commit message read a hold figure as setup.
     - medium
     - Run record ``2026-12-26-layout-1200`` gives the layouts' figures from their reports.
     - that record
     - closed
   * - G8
     - The plan said the boundary paths gain more at 909 ps than flop-to-flop paths, where they gain less.
     - low
     - Reworded: 76 ps for flop-to-flop paths, 38 ps pin to register and 46 ps register to pin.
     - reading
     - closed

Release 1.4
-----------

Release 1.4 is a new base of release 1.3's RTL, which takes back full-load power and the top's drop at 1.2 GHz. T1 to
T5 came from a review of the job's draft by a reviewer who had no part in it, before the plan (`Release 1.4: power
and IR recovery` in the plan) and before any layout. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 18 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - The hold lever delayed the wrong registers: clocking the write copy later saves nothing, since the hold cells
       sit on P3's output nets, and delaying P3 moves the hold to the P2 to P3 paths.
     - high
     - The register files' write clock pins come ahead of P3 by an offset built in the clock tree script, sized at the
       fast corner and budgeted at the slow one inside the partition's 50 ps share. The read clock pins stay.
     - the partition's routed skew at every corner (``make check-skew``), its count of hold cells on the write data
       nets, and ``make power-breakdown``
     - closed: write clocks 31.8 ps ahead of P3 at the slow corner and about 11 at the fast one, 948 to 194 hold cells
       a partition, partition skew 21.0 to 44.5 ps; the read clocks and P0's address kept their timing
   * - T2
     - Grid attempts were to be judged for skew at the clock tree stage, before the fault can show.
     - high
     - A drop may be read on a placed layout, but each attempt's skew share counts only on the routed and balanced top.
     - each grid attempt's ``make check-skew`` at every corner, and ``fmu_1200`` ir
     - closed as a method: every attempt was judged on its routed and balanced top; the 45 ps aim stays open (the
       closing run reads 43.8 to 48.3 ps, inside the 50 ps share)
   * - T3
     - The power savings were counted on to lower the top's drop.
     - medium
     - The plan counts no power on the drop (about 0.01 points); the grid must give the whole gain.
     - the grid attempts' IR runs
     - closed: the drop fell from 1.86% to 1.74% on VDD at 1.2 GHz by the grid alone
   * - T4
     - Scan order by placement is what the flow already does, so it would save nothing.
     - medium
     - The chains are stitched again after the tree, each clock gate's group together and groups in order of falling
       arrival, within 500 flops a chain.
     - the count of hold cells on scan hops on the routed layout, the breakdown's scan-hop class, ``make check-scan``
     - closed: 806 to 24 hold cells on scan hops a partition, scan shift passes on every chain
   * - T5
     - A slack-driven SLVT swap down to 0 ps keeps no margin for the sign-off's differences, and would take the tied
       SLVT spares.
     - medium
     - The swap stops at 10 ps of setup at 833 ps in the router's timing, and leaves spare, tie and clock cells alone.
     - the closing run's setup at both levels and flat, the spare-cell count, and ``make power-report``
     - closed: setup at 833 ps +15.2 ps (partition), +10.0 ps (top), +10.0 ps (flat); spare cells unchanged; power
       within the aim
