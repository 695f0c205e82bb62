FMU plan
========

The FMU is the surface-based antialiasing fragment merger of the GPU's render output unit. It merges sample sets into
per-pixel surface records and, on a flush, resolves a 32x32 tile to colour. The GPU has twelve of these blocks, one per
render output partition. Each takes eight sample sets a cycle at 1.1 GHz, which gives the chip its 105.6 G sample sets
per second. The block is built
in ASAP7. What is seen at its ports and registers is given in the FMU interface, and this plan gives the structure,
floorplan and clocking behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - cells (estimate)
     - macros
     - routing
   * - top
     - ``fmu``
     - 1
     - 15,000
     - none of its own
     - M1 to M7
   * - partition
     - ``fmu_part``
     - 8, hardened once
     - 25,000 each
     - 2 x ``SURFACE_SLOTS`` fakeregfile_128x64
     - M1 to M6

``SURFACE_SLOTS`` was planned at 3, which gives six macros a partition and 48 in the block, and about 215,000 placed
instances (8 x 25,000 + 15,000 cells). It may be 2 to 4. It is set once from the first synthesis, to bring the partition
nearest 25,000 cells, and the macro count follows. Throughput does not depend on it. The first synthesis gave about
14,400 cells a partition at 3 slots and 19,800 at 4, so ``SURFACE_SLOTS`` is 4, with eight macros a partition and 64 in
the block (see First synthesis below).

Data flow
---------

- A beat of eight sample sets is taken into the intake, a two-entry buffer beside the south pins, where the partition of
  each lane is decoded from address bits [2:0].
- The arbiter grants each partition one lane a cycle, oldest beat first and then lowest lane first. That order is the
  merge order where two sample sets meet on one pixel.
- The crossbar first selects, for each lane, the intake entry that it sends from, and then pre-selects within each half
  of the die. A mux and transport register for each partition send the set north to it.
- The partition reads the records of the pixel, merges the set into them and writes them back.
- On a flush the top sends 128 resolve steps to all partitions in lockstep, paced by credits from the output collection
  FIFO, and joins the eight results of a step into one 256-bit beat.

Because the crossbar carries one intake entry per lane, a lane of the newer beat is not granted in a cycle in which the
same lane of the older beat is granted. Its partition waits a cycle.

A beat whose eight lanes name eight partitions leaves the intake in one cycle, so the block takes eight sets a cycle.
The merge pipeline has no stall, so the partition input has no ready. The top stops granting before a flush or a BIST
run and lets the partitions drain.

Merge pipeline
--------------

Edges are counted from the top's intake register.

===== ====================================================================== =========
edge  stage                                                                  where
===== ====================================================================== =========
0     intake register, partition decode                                      top
1     grant register, early valid                                            top
2     crossbar mux and transport register, early valid at the partition pin  top, pin
3     P0 input register, read address to all macros of the partition         partition
4     macro read                                                             macro
5     P1 read data, occupancy, bypass select, tolerance and own sample count partition
6     P2 plane-match and merge loop                                          partition
7     P3 colour blend loop                                                   partition
8     P4 macro write                                                         macro
===== ====================================================================== =========

A set reaches its macro write at edge 8, eight edges after the intake, against the specification's limit of nine.

A set in P0 at edge t reads the macros at t+1 and is written at t+5. A later set to the same pixel that is in P0 at
t+d therefore reads stale records for d = 1 to 4. Each distance has a source, chosen newest first by pixel index.

=== ========================================================== =========================================
d   records, with occupancy count                              colours, chosen in P3
=== ========================================================== =========================================
1   P2's own output register, fed back inside the P2 loop      P3's own output register, fed back in P3
2   P2's output register, taken into P1                        P3's output register, taken in P2
3   P3's output register (the record being written), into P1   carried with the records
4   the write copy: the record written on the previous edge,   carried with the records
    kept one more cycle, taken into P1
5   the macro and the occupancy flops                          carried with the records
=== ========================================================== =========================================

At d = 2 the colour is the one that the write copy holds a cycle later. It is taken from P3's output register while
the set is in P2, so that P3 itself only chooses among its own forwarded colours.

The occupancy flops of a pixel are written at the same edge as its macros, from P3, and read in P1, so the count
follows its records through the same sources.

The write copy is loaded only when one of its two readers follows: the merge in P0 on the same pixel, which takes it at
d = 4, or the set in P1 that found this record in P2, whose P3 takes its colours from it. ``copy_valid`` follows the
load, so a copy that was not loaded is never hit. Resolve steps and BIST runs start with the pipeline empty and never
read it. A slot at or past the pixel's record count is read as zeros, not only with its coverage cleared, so that stale
records do not switch P1 to P3 and the merge loop.

Storage
~~~~~~~

Each of the 128 pixels of a partition has ``SURFACE_SLOTS`` records of 128 bits, kept in depth order. A record is the
sample set less its address. Slot s is held in two macros, one for each 64-bit half, addressed by the pixel index.
Occupancy is kept in flops, a count of ``COUNT_W`` = $clog2(``SURFACE_SLOTS`` + 1) bits for each pixel, so a reset or a
resolve clears the tile in one cycle. A write changes one pixel's count, so the flops are clocked by sixteen gates, one
for each group of eight pixels, and a reset or a clear opens all of them.

Merge loop
~~~~~~~~~~

P2 is a single-cycle loop, so that a second set to the same pixel can issue on the next cycle. It holds:

- the plane-match compares against each forwarded record (same primitive ID, or 24-bit depth difference within the
  tolerance)
- the insert position
- the visible coverage of each record and of the new set after the update, and their sample counts
- the eviction choice and the slot permutation
- the coverage merge

The tolerance and the new set's own sample count are prepared in P0 and P1, outside the loop. The stored records'
counts are not, because the set ahead can change them. Eviction uses the counts of visible samples after the update, and
a new set that owns no visible sample is dropped. The loop has about 750 ps of logic and wire (see `Stage budget`_).

The colour blend by sample count runs in P3 as a second single-cycle loop, on the weights and permutation that P2
decided, and forwards its colours. The blend is exact integer arithmetic, as the FMU interface gives it in section
Merge, so that the model and the RTL agree bit for bit.

Resolve and BIST
~~~~~~~~~~~~~~~~

On resolve step k each partition reads pixel k from all its macros, weights each colour by its coverage count, fills
uncovered samples with the clear colour and divides by eight. The result leaves ``RS_LATENCY`` (5) edges after the step
is captured at the pin. With ``out_ready`` high a tile leaves in 128 consecutive cycles, and the last step clears the
tile.

Each partition has a March C- engine over all its macros in parallel, started from the register port. It muxes ahead of
the macro input registers, so it adds no logic on the macro pins. Done and fail are reported per partition in STATUS.

Register port
~~~~~~~~~~~~~

Requests are four-phase req/ack in the ``clk_reg`` domain. All register-port pins, in and out, are registered in
``clk_reg`` flops beside the west pins. The registered request is synchronized into the core, where the registers are
and the access is made, and a done level is synchronized back to raise ``reg_ack``. Address and data are held steady by
the protocol, so they cross as qualified data. The core's read data register has no reset, so that ``reg_rdata`` stays
valid while ``reg_ack`` is still high after a core reset.

A ``clk_reg`` flop is set by the acknowledge and cleared when ``reg_req`` is sampled low. Where a core reset forces the
acknowledge low while the requester still holds ``reg_req``, that flop holds the registered request low until
``reg_req`` falls. The core leaves reset with its handshake cleared, so without it the core would serve the acknowledged
access a second time.

The partitions take the depth tolerance when a set enters P0, two edges after its grant, so a DEPTH_TOL write must wait
for the sets accepted before the request that are still in the intake or in transport. When the register decode first
sees such a write, it marks each of the two intake entries that still holds lanes not yet granted. A mark clears at the
edge after its entry holds none, which is no later than the first edge that can write a new beat into it, so a beat
accepted after the request is never waited for. The write is performed in the first cycle with no mark left, and never
in the first cycle of the wait, so the new value is registered no earlier than the P0 edge of any lane granted before
it. The intake runs on meanwhile and ``in_ready`` does not see the write.

The wait is bounded as follows. The two marked beats hold at most eight lanes for any one partition each, and a
partition takes one lane a cycle. The older beat is granted first and is empty after at most 8 cycles, and the newer one
then leads and is empty after at most 8 more, so the last marked lane is granted by the 16th edge of the wait. Its mark
clears an edge later, and the write is performed in the cycle after that. A write to any other register is performed in
the first cycle, so a DEPTH_TOL write comes 1 to 17 core cycles later, and 1 when the intake holds no lane. A set
accepted before the request has been granted before the wait begins, or is marked, since the request crosses two
synchronizer edges and the decode's own register ahead of the wait.

Partition interface
-------------------

Each partition port is registered beside its pin inside the partition, and all partition outputs come from partition
flops. The top registers each partition output again before it uses it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, through the partition's root gate at the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset register, registered once more in the partition
   * - ``ss_early_valid``
     - in
     - 1
     - ``ss_valid`` one cycle ahead, from the top's grant register. Registered at the pin, it enables the P0 gate.
   * - ``ss_valid``, ``ss_data``
     - in
     - 1, 128
     - one sample set, from the top's transport register
   * - ``rs_step``
     - in
     - 1
     - one resolve step. The partition counts steps 0 to 127 itself and clears the tile after step 127.
   * - ``rs_valid``, ``rs_data``
     - out
     - 1, 32
     - resolved pixel, ``RS_LATENCY`` (5) edges after ``rs_step`` is captured at the pin
   * - ``cfg_clear_color``, ``cfg_tol_bias``, ``cfg_tol_shift``
     - in
     - 32, 16, 4
     - settings. P0 takes the tolerance with each set, two edges after the grant, and a DEPTH_TOL write changes it no
       earlier than the P0 edge of any set granted before the write. The clear colour never changes during a resolve
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, given only while the partition is idle
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - levels, cleared by the next ``bist_start`` and by reset
   * - ``busy``
     - out
     - 1
     - a sample set, resolve step or BIST run is still in the partition
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

That is 240 pins, all on the partition's south edge.

Stage budget
------------

Budgets are taken at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Flop figures are from the LVT DFF of the kit's
slow Liberty at a moderate slew and load, and are estimates.

.. list-table::
   :header-rows: 1

   * - flop to flop
     - ps
   * - clock period
     - 909
   * - clock to output
     - -80
   * - setup
     - -15
   * - setup uncertainty
     - -27
   * - left
     - 787
   * - logic and wire after the 5% late derate (787 / 1.05)
     - 750

The 5% derate on the clock paths acts only below their common point and is left out of this table. It is small
between flops under one gate, and the placed timing of the P2 loop shows what it takes.

The macro has only a typical view (0.7 V, 25 C), which serves every corner, so we add 10% to its delays and to its setup
time. Its 50 ps hold time is taken as the view gives it, since hold binds at the fast corner, where a typical hold time is
the longer one. Figures that rest on the macro are estimates until a slow view exists.

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic (ps)
     - logic and wire (ps)
   * - macro read data into P1
     - (909 - 218 x 1.1 - 15 - 27) / 1.05
     - about 600
   * - P0 address to six macros
     - (909 - 80 - 50 x 1.1 - 27) / 1.05
     - about 710
   * - P3 record to the macro write
     - (909 - 80 - 50 x 1.1 - 27) / 1.05
     - about 710

Speed grades
------------

One layout is sold in two speed grades, sorted by test: 1.1 GHz (``clk_core`` at 909 ps) and 1.2 GHz (833 ps). Twelve
blocks at eight sample sets a cycle give 105.6 G sets a second in the first and 115.2 G in the second. We build and
close the layout at 833 ps and sign the same GDS, netlists, views and parasitics off at both periods
(``fmu_part`` and ``fmu`` at 909 ps, ``fmu_part_1200`` and ``fmu_1200`` at 833 ps). ``clk_reg`` stays at 5 ns.

Constraints by grade
~~~~~~~~~~~~~~~~~~~~

The constraints read the core period from ``CORE_PERIOD_PS``, and every budget that derives from it follows. The
stream and register-port budgets of the top are absolute, because the neighbours' clock-to-output and wires do not
shrink with our period.

.. list-table::
   :header-rows: 1

   * - budget
     - rule
     - 909 ps
     - 833 ps
   * - partition input delay
     - 50% of the period
     - 454.5 ps
     - 416.5 ps
   * - partition output delay
     - 40% of the period
     - 363.6 ps
     - 333.2 ps
   * - top scan ports in ``func``
     - 20% of the period
     - 181.8 ps
     - 166.6 ps
   * - crossings and reset inputs (``set_max_delay``)
     - the period less both uncertainties (27 and 8 ps)
     - 874 ps
     - 798 ps
   * - synthesis target into the partition's output registers
     - the period less 450 ps (see `ECO margin`_)
     - 459 ps
     - 383 ps
   * - ``in_*``, ``out_*``, ``reg_*``
     - absolute
     - 400, 410 ps, 2 ns
     - 400, 410 ps, 2 ns

The specification bounds ``set_max_delay`` by 0.9 ns at 1.1 GHz and 0.8 ns at 1.2 GHz. Release 1.2 wrote 900 ps for the
crossings, which the faster grade would refuse. The partition's boundary budgets are fractions of the period, so
a layout closed at 833 ps gains 76 ps at 909 ps on flop-to-flop paths but only 38 ps on the partition's pin-to-register
paths and 46 ps on its register-to-pin paths, and ``clk_reg`` paths gain nothing. The 909 ps margins are therefore given as measured, not
derived.

Stage budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The same arithmetic as in `Stage budget`_, at the slow corner with the 5% derate:

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic (ps)
     - logic and wire (ps)
   * - flop to flop
     - (833 - 80 - 15 - 27) / 1.05
     - 677
   * - macro read data into P1
     - (833 - 218 x 1.1 - 15 - 27) / 1.05
     - 525
   * - P0 address to six macros
     - (833 - 80 - 50 x 1.1 - 27) / 1.05
     - 639
   * - a stream input to its register beside the pins
     - 833 - 410 - 15 - 27
     - 381
   * - a stream output from its register
     - 833 - 410 - 80 - 27
     - 316

The merge loop (P2) keeps one cycle. A set still reaches its macro write by edge 8 of the nine that the pipeline
allows, so at most one more stage would fit in the transport, and none was needed.

Release 1.2 timed at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before any layout at 833 ps we timed release 1.2's routed layouts with the 833 ps constraints (run record
``2026-12-26-grade-1200``). The sign-off's timing read -46.1 ps at the partition (536 of 7,363 endpoints) and -62.2 ps
at the top (249 of 13,885), and the top's minimum-period check on the partition's view failed by 51.8 ps. By class,
from the router's timer on the same databases:

.. list-table::
   :header-rows: 1

   * - level
     - class
     - endpoints
     - worst (ps)
     - where the fix goes
   * - partition
     - P1 set to the P2 record and count (the merge loop's entry)
     - 354
     - -51.2
     - synthesis and repair at 833 ps
   * - partition
     - P2 forward, blend and factor to the P3 record
     - 126
     - -43.4
     - synthesis and repair at 833 ps
   * - partition
     - P1 count and record to the resolve sums
     - 35
     - -36.7
     - synthesis and repair at 833 ps
   * - partition
     - register file read and tolerance shift into P1
     - 29
     - -37.0
     - synthesis and repair at 833 ps
   * - partition
     - other P1 to P2 paths
     - 32
     - -18.7
     - synthesis and repair at 833 ps
   * - top
     - ``in_valid`` and ``out_ready`` to clock-gate enables
     - 2
     - -70.7
     - RTL (a gate for each output lane) and SLVT gates
   * - top
     - flops to clock-gate enables (partition root gates, FIFO entries)
     - 10
     - -57.9
     - repair at 833 ps
   * - top
     - ``out_ready`` to the collection FIFO's state and credits
     - 10
     - -69.6
     - repair at 833 ps
   * - top
     - register and settings fan-out to the partition pins
     - 76
     - -60.8
     - repair at 833 ps
   * - top
     - intake, arbiter and crossbar transport
     - 122
     - -60.9
     - repair at 833 ps
   * - top
     - collection FIFO read into the output register
     - 41
     - -59.5
     - repair at 833 ps

The partition's classes are all inside the merge and blend pipeline, with the register file read at -37 ps against its
525 ps budget. Each stage was laid out at 909 ps with its slack past zero given back to power. We kept the RTL of the
partition, synthesized and laid it out against 833 ps, and it closed at the first attempt with 25 ps at the slow
corner. The merge loop (P2) stays one cycle.

At the top, every class but one is transport or fan-out that repair at the new period closes. The exception is the
gate of the output register. Its enable comes from ``out_ready`` within the cycle, and the tree builder hung the one
gate over 256 flops about 290 ps ahead of them, so ``out_ready`` had its 410 ps input delay and the gate's 64 ps setup
in about 100 ps. A gate for each of the eight lanes, beside its 32 flops, is clocked about 120 ps later, and the gates
enabled by ``in_valid`` and ``out_ready`` take the SLVT cell, whose setup is about 20 ps shorter. The first top at
833 ps missed by 39.3 ps after its ECO rounds with the one gate, and met with the lane gates.

Cells and area at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's outlines are the die-area goals (10,263 um2 for the partition), and the partition's outline is sized
from its synthesized cell area at 54% utilization. Synthesized at 833 ps from RVT and LVT alone, the partition took
20,525 cells and would have needed 10,605 um2. With SLVT allowed in synthesis, where a path needs it, it takes 18,407
cells (19.9% SLVT after layout) in 10,062 um2, and met 833 ps with 28.4 ps of setup and 7.0 ps of hold at sign-off.
SLVT stays well under the 35% ceiling at each level, and no blanket swap is made. The top keeps its RVT, LVT and SLVT
synthesis, and takes the SLVT clock gate only on the ten gates enabled from ports.

The partition's hold is repaired 10 ps past zero (5 ps in release 1.2), since the sign-off's extraction reads its hold
about 3 ps worse than the router's, and flat timing reads hold inside a partition a few picoseconds worse again.

Clock tree at 833 ps
~~~~~~~~~~~~~~~~~~~~

The top's share of skew is 50 ps, and release 1.2 read 49.2 ps at the slow corner. With the smaller partition the top's
tree read 47 to 51 ps. The spread is set by a few sinks at each end, not by the bulk: on that layout 98% of the top's
flops lie within 30 ps at the slow corner and 36 ps at the fast one. At the early end stood some crossbar and
collection FIFO flops and the partitions whose pins the tree builder hung early for their own delay. At the late end
stood leaf clusters in the strip whose wires from their parent buffer run 50 um.

The ECO stage therefore balances both ends on the extracted route:

- late flops, more than 24 ps after the median flop at the slow or the fast corner, have the buffers private to
  their clock path upsized to BUFx12f (release 1.2 and 1.3 judged them at the fast corner alone, 42 ps after the
  earliest flop, which left 51.4 ps at the slow corner on release 1.4's first top)
- every sink clocked more than 18 ps before the median flop at the slow or the fast corner, partitions counted with
  their own delay, gets a BUFx4 of the tree's flavour at its clock pin

A hold delay cell was tried first for the second step. It took 15 ps at the fast corner but about 90 ps at the slow
one, and moved the slow corner's skew to 93.9 ps, so the buffer must scale with the corners as the tree does.

Power grid at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~

Nearly all current scales with the clock, and the register files count 1.64 mW each at 1.2 GHz. On release 1.2's
layouts the top read 1.83% (VDD) and 1.87% (VSS) at 1.2 GHz, against the locked 1.9% and our aim of 1.80%, and the
partition 0.414% of its 0.5% (run record ``2026-12-26-grade-1200``). The worst VSS points were cells of one channel
row, and the worst VDD point the feed of a front-row partition.

The M8 and M9 straps are already at the deck's width and wide-metal spacing. The lever left is M7 over the front row,
which also carries the channel clock and the back row's buses. We tried closer M7 straps over a window of 32 um round
the middle of each front-row partition, where the analysis feeds it: the top's tree then read 56 to 57 ps against the
50 ps share, since the straps again took the clock's tracks. We kept release 1.2's grid. The first top at 833 ps read 1.76% (VDD) and 1.82% (VSS) at
1.2 GHz, but on the bump file of release 1.2's die (review finding G1). With the bumps mended, the closing run
(``2026-12-26-release-1.3``) reads 1.86% (VDD) and 1.78% (VSS) at 1.2 GHz and the partition 0.41% and 0.39%, which
added and scaled to 1.25 times full load is 2.84% and 2.71% of the 3% limit. The aim of 1.80% stays open on VDD until
a grid change is found that costs the clock nothing.

Power at both grades
~~~~~~~~~~~~~~~~~~~~

The aim holds as energy a cycle at both grades: 106.2 pJ of standard cells and clock tree at full load, which is
116.8 mW at 1.1 GHz and 127.4 mW at 1.2 GHz for the one layout. ``make power-report`` fails a grade whose full load is
over its aim, and ``make checks-1200-power`` runs it at 833 ps against the 1200 configurations' sign-off runs. Release
1.2's revision read 116.04 mW at 909 ps and 126.32 mW at 833 ps, which leaves about 1 mW at 1.2 GHz for what the speed
costs. These items of the new base cost power:

- a fifth of the partition's cells in SLVT, whose leakage is many times RVT's (the typical corner counts little of
  it, and the slow corner's leakage is reported beside)
- the setup repair of both levels at 833 ps
- seven more clock gates at the output register, and 37 early-sink buffers in the top's tree
- the hold repair 10 ps past zero in the partition and 6 ps past zero at the top

The route stages still give setup slack past their margins back to power before hold repair. The closing run reads
117.60 mW at 909 ps and 127.98 mW at 833 ps, 106.9 and 106.6 pJ a cycle, so the aim is missed by 0.7% and 0.5%.
Against release 1.2 at 909 ps the repair buffers took 0.55 mW more, the flops' data and outputs 0.49 mW, the SLVT
cells' leakage 0.32 mW and the scan hops' buffers 0.28 mW, and the hold buffers 0.14 mW less (runs/power/). Giving
back the top's setup slack past 8 ps instead of 15 ps gained nothing, since the partitions hold four fifths of the
figure. The aim stays, and the trade is recorded.



Release 1.4: power and IR recovery
----------------------------------

Release 1.4 is a new base of the same RTL, closed at 833 ps and signed off at both grades as release 1.3 was. It
takes back the two aims that release 1.3 missed: full-load power of the standard cells and clock tree, and the top's
drop at 1.2 GHz. Function, ports, budgets, outlines and the ID are unchanged, and no RTL changes.

Power aim
~~~~~~~~~

Release 1.3 reads 117.60 mW at 909 ps and 127.98 mW at 833 ps, 106.9 and 106.6 pJ a cycle. We aim at 105.7 pJ or
less at both grades, 116.3 mW and 126.8 mW, which leaves about half a picojoule under the power report's 106.2 pJ for
a metal revision. The 909 ps grade binds: it needs 1.33 mW, the 833 ps grade 1.18 mW.

Every figure below comes from ``make power-report`` and ``make power-breakdown`` on the same workload, so that the
change by class and unit is exact. Release 1.3's are runs/power/breakdown-1.3-1100.txt and -1200.txt. The counts
and arrivals were read on release 1.3's routed layouts, one corner a session, with the partition's constraints at
833 ps.

Levers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 30 18

   * - lever
     - what it removes
     - gain at 909 ps
     - cost at 833 ps
     - judged by
   * - write clocks of the register files ahead of P3
     - hold cells on the write data nets, 948 a partition
     - 1.5 to 2.0 mW
     - partition skew up to about 45 ps (slow); 30 ps of the write paths' 289 ps setup
     - the tree's arrivals at the clock tree stage; hold cells, skew at every corner and the breakdown on the routed
       partition
   * - scan order by clock gate after the tree
     - hold cells on scan hops, 806 a partition
     - about 0.5 mW
     - none on functional paths; hop wire about the same
     - shift-mode hold cells on the routed partition, ``make check-scan``
   * - SLVT cells back to LVT on the routed layout
     - SLVT leakage, and SLVT's larger input and internal power
     - 0.1 to 0.3 mW
     - setup down to +10 ps in the router's timing, none below
     - the power report on the routed layout
   * - lanes on M7 (not taken)
     - wire capacitance of the crossbar lanes
     - under 1 mW
     - M7 tracks over the front row, which the grid needs
     - not built
   * - clock tree structure (not taken)
     - tree buffers
     - not estimated
     - both levels' skew shares, which are used up
     - not built

The three levers taken give 2.1 to 2.8 mW at 909 ps against the 1.33 mW needed, so the aim holds if any two of them
deliver. None moves a flop, a clock gate or a port. The idle and quarter-load ratios (2.0% and 32.8% in release 1.3) fall
slightly as full load falls and stay inside their 15% and 40%.

Register files' write clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition has eight register files. Each has a read clock pin (``rclk``) and a write clock pin (``wclk``), and its
view asks 50 ps of hold at every corner. The write data, address and enable come straight from P3's output
registers (``p3_record``), whose clock-to-output at the fast corner is 25 to 61 ps. The tree builder hangs every
macro clock pin level with P3 (mean of the ``wclk`` pins 0 to 4 ps after P3's median), so the router meets the write
data's hold with delay cells: 948 a partition (379 BUFx2, 297 BUFx4, 124 HB1 and 148 HB2), up to 55 ps on a pin.
They load the same nets as the write copy (``copy_record``), which is why the breakdown files their 3.2 mW under the
write copy.

We meet that hold by the clock instead. The ``wclk`` pins are taken off the tree before it is built and joined after
it to a net that arrives ahead of P3. The ``rclk`` pins stay where the tree puts them, so P0's read address and the
read data into P1 keep their timing, and only hold paths that end on ``wclk`` gain. Delaying P3's clock instead would
move the hold to the P2 to P3 paths and take time from the bypass, the occupancy write and the scan hops into P3.

With the write clock d ps early at the fast corner, the write data pins that the router must still repair (under
+10 ps) fall from 456 of 512 at d = 0 to 296 at 15 ps, 174 at 20 ps and none at 36 ps. The tree's delays are 1.75
times longer at the slow corner, and there the offset widens the partition's skew, which must stay inside its 50 ps
share with the tree's own spread (16.5 to 18.8 ps over flops and macros). The latest flop arrives 185.0 ps at the
slow corner, so ``wclk`` may come no earlier than about 140 ps there, 33 ps ahead of P3's median. We size the offset
at about 30 ps at the slow corner, which gives about 17 ps at the fast corner, keep the partition's skew at 45 ps or
less at every corner, and let hold repair take the rest. That removes about two thirds of the cells. The leaf
buffers' input nets, which arrive 32 to 46 ps ahead at the slow corner, are a little too early, so the clock tree
script builds the branch for the offset and reports the arrivals at every corner. The write paths have 289 to 299 ps
of setup at 833 ps, so the offset costs no setup, and hold on the write address and enable gains with the data.

As built, the clock tree script takes each ``wclk`` pin's leaf buffer off the tree once the tree is built, places it
under its pin, and feeds the eight leaves from the root's net through one buffer whose size it picks at the slow
corner (BUFx8 on the first layout). The branch is mostly wire, which does not speed up at the fast corner as cells
do, so the lead came to 31.8 ps at the slow corner but only 11.4 ps at the fast one, and 194 hold cells stay on the
write data nets (run record ``2026-12-27-write-clocks``). The slow corner's skew (44.5 ps) leaves no room for more.
Hanging the write clocks higher in the tree, or giving them pin latencies, moved the read clocks and flops or took 95
more tree buffers, and was not routed.

Scan order
~~~~~~~~~~

The chains are stitched by location after global placement. Of 3,343 hops in a partition, 1,590 cross from one clock
gate's group to another's, and they carry 785 of the 795 hold cells on flop-to-flop hops. Inside one gate the common
clock path reaches the gate, so the derates on the unshared tree do not count; across gates they count on 60 to 70 ps
of tree, and the router pads the hop. The arrival difference and the hop length matter little (a partition's flops
arrive within 15 ps, and hops are 2.2 um at the median).

After the tree we stitch again: each gate group's flops in order of nearest neighbour, groups joined in order of
falling mean arrival, and the sequence cut into eight chains of at most 500 flops. A trial on release 1.3's
placement leaves 24 hops across groups (from 1,590) and about 45 hold cells on hops (from 806), with 7,551 um of hop
wire (from 8,605). The chains keep their ports and scan flops, and the scan shift through the final netlist
(``make check-scan``) must pass.

The first layout of this order missed shift-mode hold on one port hop (-13.4 ps at the slow corner), since cutting
one sequence started a chain 67 um from its ``scan_in`` port. Each chain is therefore grown from its own port: it
starts at the free flop nearest the port, takes a gate's flops by nearest neighbour, and goes on to the nearest
free flop of a gate clocked at least 5 ps earlier where there is one (run record ``2026-12-27-scan-order``).

SLVT swap
~~~~~~~~~

After routing, and after the top's ECO stage, a scripted stage swaps SLVT cells to the LVT cell of the same footprint
where the routed slack at 833 ps allows, and keeps at least 10 ps of setup at the slow corner in the router's timing.
Sign-off read the top's setup about 2 ps and the partition's hold about 3 ps worse than the router in release 1.3, and
10 ps covers both. The stage leaves spare cells, tie cells and every clock cell alone, the top's ten SLVT clock gates
among them. A swap slows a cell, so hold does not get worse, and it needs no new wires, only a new GDS.

As built, the stage swaps SLVT cells to LVT in rounds of falling slack thresholds, then moves to RVT those that leave
paths 31 ps, re-times on the extracted route after each round and gives back swaps on paths under their floor or on
pins that newly break a slew or capacitance limit. Registers keep their flavour, and so does the logic between the
partition's ports and its first registers, so that the views that the top is closed against do not move. On release
1.3's layouts it took SLVT from 19.9% to 6.3% of the partition's cells and from 13.9% to 2.0% of the top's (run record
``2026-12-27-vt-swap``).

Levers not taken
~~~~~~~~~~~~~~~~

The top's repair buffers take 10.9 mW, 6.0 of them on the crossbar and transport lanes. The lanes to the partitions'
inputs run 169 um at the median and 370 um at most, with 7.5 repeaters per mm, and about 31% of their length is on M4
(20.3 ohm and 0.17 fF a micron), 13% on M6 and 13% on M7 (12.5 ohm and 0.13 fF). Their power is mostly the switched
wire, and only M7 has less capacitance than the layers used now, by about a fifth. Moving the long lanes to M7 would
save under 1 mW and needs the M7 tracks over the front row and in the channels, which the back row's buses and the
channels' clock already fill and the grid work below needs. We leave it for a later release.

The flops' clock pins (26.2 mW) are set by the flop count. The tree buffers (20.1 mW) could be fewer with larger
fanout, but both levels' skew shares are used up (the partition's by the write clock offset, the top's at 41.6 to
45.0 ps), so we keep both trees as the tree builder makes them.

Top grid at 1.2 GHz
~~~~~~~~~~~~~~~~~~~

Release 1.3 reads 1.86% (VDD) and 1.78% (VSS) at the top at 1.2 GHz, against our aim of 1.80% on each rail. The
power work does not help: each partition draws about 70 mW in the top's IR run, most of it in its register files,
and the aim's 1.3 mW moves the drop by about 0.01 points. The whole gain must come from the grid.

The worst VDD point is not a partition feed. It is a clock buffer (BUFx12f) at the far end of a row in the channel
between the third and fourth front partitions. Each channel row reaches M7 through one stack a net, on the core strap
at its west end, and the buffer's current runs 6.6 um of 0.018 um rails (about 28 ohm a micron) to it, 6.5 mV of the
13.0 mV there. The next points are the feeds of the first and third front partitions, 12.25 mV (1.75%) on VDD and
12.48 mV (1.78%) on VSS, whose feed columns lie 4 to 7 um from the nearest M7 strap of their net.

M7 cannot widen (0.544 um is the widest in the layer's width table), and the V6, V7 and V8 arrays already fill their
crossings. Over the front row the channels' M7 tracks are full, with the clock on 45 to 79 tracks of each channel's
183, while the middle of every front partition is nearly empty: the buses and the clock use the tracks within about
15 um of the channels and the clock trunks at 205 to 235 um and 276 to 304 um. The attempts, in order, each judged by
the drop of the sign-off's power and IR run of ``fmu_1200`` and by ``make check-skew`` at every corner on the routed
and balanced top (the share at 45 ps or less):

1. Feed each channel row from both ends without M7: join the rails of each channel's rows at their far ends with a
   lower-layer strap of each net, so that a heavy cell at a row's end draws through its neighbours' rails too.
2. One more M7 pair over the middle of each front partition, on tracks that the buses and clock do not use, which
   shortens the M6 run to each partition's feed.
3. The channels' M7 straps placed so that both ends of every row lie within about 4 um of a stack of each net.

The first attempt alone would leave 1.75% and 1.78%. On release 1.3's partition the first attempt read 1.75% and
1.78% with the top's share at 41.5 to 46.3 ps, the second 1.41% and 1.46% at 50.4 to 54.0 ps, and the third 1.75% and
1.78% at 45.9 to 47.6 ps (run record ``2026-12-27-grid-1200``). None held 45 ps at every corner. The spread moved
with the layers that the global router gave the long nets of the tree's trunk, not with tracks that straps took. We
keep the first, which adds no M7 metal and missed 45 ps by 1.3 ps at the fast corner only. A drop from a placed layout may rule an attempt out, but its
skew counts only once routed and balanced, since both grids that broke the share did so only after routing. Three
attempts that miss leave the aim open with the best figure, and the locked 1.9% is never exceeded.

Other items
~~~~~~~~~~~

- The top's timing model carries the block's least period at each corner, the larger of the top's own and the
  partition view's, and ``make check-model`` fails a model whose arc is under it (release 1.3's model read 763.7 ps
  where the partitions need 809.3 ps).
- Each own netlist simulation and the mutant assertions say whether their result depends on the period, and those
  that do run at both grades in ``make signoff``.
- The pin file is written from the new base before the closing run.
- The five undecided mutants stay listed.

The closing run builds the new base once from a fresh clone and an empty build folder, at 833 ps with four threads,
and signs it off at both grades.

Outcome
~~~~~~~

The closing run (``2026-12-27-release-1.4``) reads 112.89 mW at 909 ps and 122.88 mW at 833 ps, 102.6 and 102.4 pJ a
cycle, 4.71 and 5.10 mW under release 1.3. At 909 ps the hold buffers gave 1.75 mW, the scan hops' buffers 0.55 mW,
the logic 1.18 mW, the repair buffers 0.95 mW and SLVT leakage 0.31 mW, so all three levers taken delivered, and
together about twice what the aim needed. The top's drop at 1.2 GHz reads 1.74% and 1.77%. The top's share of skew
reads 43.8 to 48.3 ps, inside 50 ps but over the 45 ps aim, and setup at 833 ps +15.2 ps (partition) and +10.0 ps
(top and flat).


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 909 ps (1.1 GHz)
     - everything except the register port's flops
   * - ``clk_reg``
     - 5 ns (200 MHz)
     - register port, asynchronous to ``clk_core``

There are two modes. In ``func`` both clocks run at the periods above and ``scan_mode`` and ``scan_en`` are 0. In
``shift`` the tester drives both clock ports at 10 ns, ``scan_mode`` and ``scan_en`` are 1, and all clock gates pass
the clock. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.

Resets
~~~~~~

- Each domain has a reset (``rst_core_n``, ``rst_reg_n``), asserted asynchronously and released by a two-flop
  synchronizer in that domain. ``scan_mode`` bypasses the synchronizer, so that the tester drives the reset pins
  straight through.
- The synchronized core reset is registered once at the top and once more in each partition, and distributed as a
  timed synchronous signal.
- All other flops have synchronous reset, so that each of them can be a scan flop. ASAP7 has no scan flop with an
  asynchronous reset.
- ``in_ready`` and ``out_valid`` are forced low by the core synchronizer output during assertion and by the same
  registered reset stage that resets the logic behind them, so that their release lines up with that logic.
- ``reg_ack`` is forced low at once by the ``clk_reg`` synchronizer during ``rst_reg_n``.
- A core reset reaches the register side only through synchronizers, so ``reg_ack`` changes only at ``clk_reg`` edges.
  The core's done level clears and crosses into ``clk_reg`` through two flops. The ``rst_core_n`` pin crosses the same
  way, as a level through two plain flops without asynchronous assertion, and holds ``reg_ack`` low until the core is
  out of reset. ``reg_ack`` therefore falls by the fourth ``clk_reg`` edge after the assertion, and by the third when
  the first edge samples the assertion cleanly.

Each reset must stay low for at least 20 ns with both clocks running, which is four ``clk_reg`` periods and 22
``clk_core`` periods. The register side sets that length:

- A core reset is seen by ``clk_reg`` through two synchronizer flops and the ``reg_ack`` flop, three edges, and the
  assertion can fall anywhere in a period. Four ``clk_reg`` periods cover both.
- A register reset clears the registered request, which the core must see low through its two-flop synchronizer
  before the release. That takes about two ``clk_reg`` and two ``clk_core`` edges, about 12 ns.
- On the core side, 22 periods are more than the reset needs to reach all partition flops (three edges, through the
  synchronizer and the two reset registers) and to outlast the nine edges of the merge pipeline and the core half of a
  register access (about six edges).

Clock gating and skew
~~~~~~~~~~~~~~~~~~~~~

Clocks are gated at two levels.

- At the top there is a root gate for each partition branch, enabled while that partition has work (traffic granted,
  busy, resolve, BIST or reset in progress), and one each for the intake and crossbar stages and for the output
  collection.
- Below those, the top's wide registers are gated by their own writes rather than held by multiplexers: each of the
  two intake entries, each partition's transport register, each of the nine collection FIFO entries and the output
  register. That takes the port signals (``in_valid``, ``out_ready``) off wide enables, and the top has 29 gates.
- A root gate holds its branch on for seven edges after the partition's last grant, after a write of CLEAR_COLOR
  or DEPTH_TOL and after the core reset's release, so that the partition takes a grant's whole merge, new settings
  and the release without waiting on its busy output. Seen from the pins, a branch runs 10 edges after
  ``rst_core_n`` rises (two synchronizer edges and the registered reset come first) and 7 around a settings write in
  an idle block, and a write to any other register wakes none. The bench counts these edges at the register files'
  clock pins, which are ahead of the stage gates (``idle`` and ``regs`` runs).
- In a partition each pipeline stage's registers have a gate enabled by that stage's valid, and the resolve and BIST
  logic have their own. The write copy's gate opens only when the copy will be read, and the occupancy table has one
  gate for each group of eight pixels, so a partition has 24 gates.
- P0's gate must be enabled a cycle before its data arrives. The top sends ``ss_early_valid`` from the grant register,
  and it is registered at the partition pin, so that no gate enable crosses the boundary unregistered (FMU design
  review, R8).
- Macro read and write enables are raised only in a cycle with an access.

Skew is held to 100 ps over all register and macro clock pins of ``clk_core`` in the flat design, at each corner. We
share it as 50 ps inside a partition and 50 ps for the top's balance against the partitions' insertion delay. The top's
share is the spread of its own register clock pins and of each partition's clock pin plus that partition's mean
insertion delay from its timing view. The partition's routed tree reads 17 to 22 ps in flat timing. The top's tree builder took no notice of a clock wire estimate
(``set_wire_rc -clock``), of ``-max_skew``, ``-useful_skew`` or ``-apply_ndr``, each of which left its tree unchanged.
Of six routed tops before the hold and noise fixes of the closing layouts, five read 45 to 54 ps at their worst corner
and one 74.6 ps: the earliest sinks were collection FIFO flops in the strip, the latest a leaf cluster of
``u_activity`` flops in a channel, at the end of a chain of BUFx4 buffers on long wires. The top's ECO stage therefore
balances the routed tree first: at the fast corner, the buffers on the clock paths of flops clocked more than 42 ps
after the earliest one, up to the first buffer shared with an early flop, become BUFx12f. Since the top's repairs no
longer fill the strip and channels with noise and hold buffers, the tree builder's own tree meets the share. On the
closing run of release 1.1 the top reads 44.7 ps (slow) and 42.9 ps (fast) in the flow's final report, and 45.6 to
48.1 ps in flat timing (``make check-skew``), and the balance changed nothing. The top's final stage
writes a skew over its share to its report and goes on, and the partition's stops on one.

Gating adds clock depth, which skew and the macro read paths must absorb. An ASAP7 clock gate takes about 30 to 60 ps at
the slow corner, so a root gate and a stage gate add some 60 to 120 ps before any buffer. The partition keeps its
insertion delay short and reports it in its timing view, and the top balances its transport and collection registers
against it. Inside a partition the macro clock pins are ahead of the stage gates, while the P0 and P1 flops are behind
them. An early macro clock takes time from the address path and gives it to the read path. Both keep margin (about 710
and 600 ps), but we let the tree builder balance the macro pins with the flops within the partition's share and do not rely on
the difference.

Port budgets
------------

The budgets are taken against the mean clock arrival at the port registers, so those registers must be clocked near
the mean insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``in_*``
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - ``out_*``
     - ``clk_core``
     - 410 ps
     - 410 ps
   * - ``reg_*``
     - ``clk_reg``
     - 2 ns
     - 2 ns
   * - all, in ``shift``
     - 10 ns
     - 3 ns
     - 3 ns

What is left inside the block, before the derate:

- an input of a stream, 909 - 410 - 15 - 27 = 457 ps at worst (``out_ready``) to its register beside the pins
- an output of a stream, 909 - 410 - 80 - 27 = 392 ps at worst (``out_valid``, ``out_data``) from its register
- a register-port pin, about 2.9 ns
- any port in ``shift``, about 6.9 ns

With the register-port pins registered beside the west pins (FMU design review, R1), the 2 ns budgets are ordinary paths
in the 5 ns period, and crossings run flop to flop. Crossings and the asynchronous reset inputs are bounded by
set_max_delay of at most 0.9 ns, which a path from a pin with a 2 ns input delay could not meet.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition port is registered beside its pin on both sides of the boundary. A path across the boundary runs from
the top's transport register (or a partition output flop) through the wire and the repeaters in the channel to the pin
register on the other side. The period is split between the two levels' SDCs.

.. list-table::
   :header-rows: 1

   * - share
     - ps
   * - top, transport register to the partition pin (partition input delay, 50%)
     - 454.5
   * - partition, pin to its pin register
     - 427.5
   * - partition, output flop to its pin
     - 518.4
   * - top, partition pin to the collection register (partition output delay, 40%)
     - 363.6

The partition needs only a flop's setup or clock-to-output and a short wire at each port, so the top takes most of the
period. Its input share covers about 80 ps of clock-to-output, about 150 ps of repeated wire to a back-row pin (an
estimate, about 150 um) and its 50 ps of skew, about 280 ps against 454.5 ps. Its output share covers the wire back,
about 30 ps of setup and the skew, about 230 ps against 363.6 ps. Minimum delays are 0, below the top's real earliest
arrival, so the partition's own hold checks are conservative. In ``shift`` the shares are 5.0 ns in and 4.0 ns out.

Area
----

The partition's first outline rests on cell estimates. We take an average cell of about 0.12 um2, with flops counted
after the swap to SDFH (1.35 x 0.27 um). This is an estimate that the first synthesis replaces.

.. list-table::
   :header-rows: 1

   * - partition
     - um2
   * - 25,000 cells at about 0.12 um2
     - 3,000
   * - six macros of 8.36 x 33.6 um
     - 1,685
   * - taps (0.108 x 0.27 um, one in 25 um of row and at row ends)
     - about 70
   * - total
     - 4,755
   * - core at 54% utilization (cells, taps and macros over the core)
     - 8,806

We take 110 x 85 um (9,350 um2) as the first outline. At 54% it holds about 27,500 cells, which leaves room for the
first synthesis to come in above the estimate.

The die follows from two rows of four partitions above the strip:

- width: 4 x 110 + 3 x 12 (channels) + 2 x 5 (west and east margins) = 486 um
- height: 56 (strip) + 2 x 85 + 12 (channel) + 5 (north margin) = 243 um

That is 486 x 243 um, at 2:1. The top's 15,000 cells (about 1,800 um2) fill under 10% of the strip, whose height is set
by its wiring.

First synthesis
~~~~~~~~~~~~~~~

These figures are filled in from the first synthesis of both levels. Where they differ from the plan, the outline, the
die and this section are corrected. The design is not padded to reach a size.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - first synthesis
   * - ``SURFACE_SLOTS``
     - 3
     - 4
   * - partition cells
     - 25,000
     - 19,835 (2,709 um2 of cells), 14,358 at 3 slots
   * - partition flops
     - at most 3,600 (8 chains of 450)
     - 3,117, and 3,351 after the loop fixes, in 8 chains of 418 and 419
   * - top cells, partitions aside
     - 15,000
     - 26,035 (3,722 um2) at the first synthesis, 16,528 (2,938 um2) once the wide registers were gated
   * - top flops
     - at most 6,300 (14 chains of 450)
     - 6,174, in 13 ``clk_core`` chains of about 469 and one ``clk_reg`` chain of 79
   * - partition outline (die)
     - 110 x 85 um
     - 114.9 x 89.6 um
   * - top die
     - 486 x 243 um
     - 505.0 x 252.7 um
   * - block cells
     - about 215,000
     - about 185,000 after synthesis, 8 x 21,300 + 33,500 after placement with repair buffers (taps aside); 214,050
       in the final layouts (Final size)

The partition came in 21% under its estimate even at four slots. The top came in 74% over at first, because its
6,200 flops (two 1,024-bit intake entries, eight 130-bit transport registers and a nine-beat collection FIFO of 256
bits) each had a hold multiplexer. Gating those registers by their writes took it to 16,528 cells, 10% over.
The estimates above are corrected to these figures, and nothing was added or removed to approach them.

Final size
~~~~~~~~~~

``make cell-breakdown`` sorts each level's final cells by the step that added them. On the layouts of release 1.1's
closing run (``2026-12-25-release-1.1``):

.. list-table::
   :header-rows: 1

   * - cells
     - partition
     - top
   * - after synthesis
     - 19,046
     - 16,550
   * - final, taps and tie cells aside
     - 21,930
     - 29,685
   * - of which hold repair
     - 1,689 (983 functional, 550 scan hops, 156 ports)
     - 4,496 (2,637 scan hops, 1,793 ports, 66 others)
   * - setup repair
     - 1,225
     - 3,148
   * - design repair (slew, wire length, ``scan_en`` tree)
     - 9
     - 2,924
   * - port buffers
     - 190
     - 1,438
   * - clock tree
     - 188
     - 1,314
   * - tie cells, taps
     - 515, 1,736
     - 4, 11,865

The block holds 8 x 22,445 + 29,689 = 209,249 cells with tie cells and without taps, near the planned 215,000 (release
1.0: 214,050). Hold is repaired with the RVT delay cells, which give a buffer's delay for a fraction of its load, and
only on routed wires: at the partition after global routing, at the top on the extracted route to 10 ps, since flat
timing counts the port budgets from the mean arrival over every register of the block. The top's hold buffers sit at
the intake's ports and on scan hops. The intake's flops are behind two clock gates and are clocked after the mean
arrival from which the input budget counts, so each ``in_data`` bit takes hold cells. The top is extracted by
OpenROAD's extractor, which matches the sign-off's parasitics, so the ECO stage holds hold to 2 ps where it held 8 ps
in release 1.0 (run record ``2026-12-25-hold-correlation``). An earlier top added 43,283 cells, most of them noise
buffers after global routing and hold buffers against placement estimates; the run record ``2026-12-25-top-cells``
gives that breakdown and the fixes.

The partition's outline follows from its synthesized area. The core is (cell area x 1.02 for placement growth + taps +
macros) / 0.54, and its width exceeds its height by 25 um so that the die stays at 2:1 with a 56 um strip, 12 um
channels and 5 um margins (die width 4 W + 46 = 2 x (2 H + 73), the die height, so W - H = 25 um). The die is that core plus 1.08 um on each side, rounded to
the placement grid. The partition pitch is then rounded down to the 0.432 x 0.54 um grid, which leaves channels of 11.66
um across and 11.88 um between the rows.

Floorplan
---------

::

                                north: scan ports
        +-------------+  +-------------+  +-------------+  +-------------+
        |      p4     |  |      p5     |  |      p6     |  |      p7     |  85
        +-------------+  +-------------+  +-------------+  +-------------+
                                                                            12
        +-------------+  +-------------+  +-------------+  +-------------+
  west  |      p0     |  |      p1     |  |      p2     |  |      p3     |  85
        +-------------+  +-------------+  +-------------+  +-------------+
        |  intake, arbiter, crossbar, output collection, register port   |  56
        +----------------------------------------------------------------+
        partitions 110 x 85 um, channels 12 um        die 486 x 243 um
                     south: in_*, out_*, clk_core, rst_core_n

Partition p sits in column p mod 4, with p0 to p3 in the front row above the strip and p4 to p7 behind them. In-lanes
c and c+4 and out-lanes c and c+4 have their pins under column c, so the common path runs straight north. The
transport registers stand in the strip under their partition's column.

All partitions are placed R0 with their pins on their south edge. The back row's buses run north on M7 over the front
row, about 125 um, and drop into the channel between the rows. Their repeaters sit in the channels.

Strip height
~~~~~~~~~~~~

The strip's height is set by the crossbar's horizontal wiring. After the entry select per lane and the pre-select per
half, about 1,030 wires cross any vertical cut (eight lanes of 128 bits plus their valids). They run on M4 and M6 only,
since M2 serves the cells.

- M4 at a 0.048 um pitch gives 20.8 tracks a micron.
- M6 at a 0.064 um pitch gives 15.6, less about 14% for the power straps, so 13.4.
- Together that is 34.2 tracks a micron, and at 60% use 20.5 wires a micron.
- 1,030 wires then need 1,030 / 20.5 = 50 um.

The strip's cells use M1 to M3 under these wires, but their local nets take some M4. We allow about 6 um for that,
so the strip is planned at 56 um. This is an estimate, and the top's first global route confirms or shrinks it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - south
     - ``in_*``, ``out_*``, ``clk_core``, ``rst_core_n``
     - 1,286
     - M5, M7
   * - west, at the strip
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``
     - 77
     - M4, M6
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 158
     - M5, M7

Each column carries 320 stream pins (two in-lanes of 128 bits and two out-lanes of 32 bits) in its 110 um, about 0.34
um a pin. Alternating M5 and M7 puts pins of one layer about 0.69 um apart, some 14 M5 or 11 M7 tracks. The
valid, ready, clock and reset pins sit at the centre of the south edge. The pin file is generated from the stream
formats, in the order of the neighbouring crossbar's pins.

The register port's 77 pins span the strip's 56 um of the west edge, and their ``clk_reg`` flops stand in the strip's
west end beside them.

A partition's 240 pins lie on M5 along its south edge, about 0.46 um a pin.

Macro placement
~~~~~~~~~~~~~~~

::

     +--------+------+--------+-----------+--------+------+--------+-----------+--------+------+--------+
     | slot 0 |      | slot 0 |           | slot 1 |      | slot 1 |           | slot 2 |      | slot 2 |
     |  low   | pin  |  high  |           |  low   | pin  |  high  |           |  low   | pin  |  high  |  33.6
     |   MY   |  6   |   R0   |           |   MY   |  6   |   R0   |           |   MY   |  6   |   R0   |
     +--------+------+--------+           +--------+------+--------+           +--------+------+--------+
     |                                                                                                  |
     |                      P0 to P4, bypass, occupancy, resolve, BIST                                  |  51.4
     |                                                                                                  |
     +--------------------------------------------------------------------------------------------------+
                                   south: 240 pins on M5                                     110 x 85 um

- The macros stand along the partition's north edge as three slot pairs. The two macros of a pair are mirrored, so that
  their pins (M4, on the macro's west edge in R0) face one common pin channel about 6 um wide.
- A pair is 8.36 + 6 + 8.36 = 22.7 um wide. The outer pairs sit flush with the west and east edges, which leaves two
  bays of about 20.9 um between the pairs, wide enough for rows with taps.
- Macros sit flush with the core's edge, since rows shorter than about 14 um beside a macro get no taps.
- The logic lies between the macros and the south pins.
- About 150 signal wires leave each macro, since the 64 write-mask pins are tied. The channel gives about 290 vertical
  tracks on M3 and M5 for the pair's 300. The macros block only M1 to M4, so the rest turn south over the macros on M5.

Routing layers
~~~~~~~~~~~~~~

- A partition routes on M1 to M6, and its M5 and M6 also carry its power straps.
- The top routes on M1 to M7, with the crossbar on M4 and M6 and the back row's buses on M7.
- M8 and M9 carry power only.

Power grid and IR
-----------------

Inside a partition the grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are the M6 straps. The top
adds M7 straps over the whole die, joined to the partitions' M6 pins, then M8 and M9.

In the partition each net has an M5 strap (0.12 um) and an M6 strap (0.288 um) every 2.7 um. At 5.4 um the first
whole sign-off read 0.82% and 0.89% of drop: each register file was crossed by one or two M5 straps of a net, which
carried its whole current. At 2.7 um the worst point moved to the row ends beside the macro row, where the tree
builder's one BUFx12f for each register file clock pin gathers, 2 um from the outer macros. The grid script shifts
the M5 pattern so that a strap of each net lies within 1.5 um of those row ends on both sides.

Between the top's rails and its M7 straps, and between the partitions' M6 pins and the M7 straps, the V6 arrays take a
cut pitch of 0.34 um by 0.08 um, since the default arrays stand 34 nm apart where the deck wants 45.

Bumps
~~~~~

All bumps are on one 50 um grid on M9, with VDD and VSS alternating in a checkerboard. Each bump feeds the M9 straps
under a 20 um pad. A grid per rail, offset by 25 um from the other, would need twice the bumps that a 50 um pitch
allows (FMU design review, S2).

- Every bump whose 20 um pad lies on the die is placed, centred on the die. On release 1.3's 499.824 x 250.020 um die
  the centres are at x = 24.912 + 50i (i = 0 to 9) and y = 25.010 + 50j (j = 0 to 4) um from its lower left corner,
  10 x 5 = 50 bumps (release 1.2's die was 503.28 x 251.64 um, and the first outline 486 x 243 um).
- VDD is where i + j is even and VSS where it is odd, so each rail has 25 bumps.
- Bumps of one rail are 70.7 um apart on the diagonal and 100 um apart in x and y. Inside the bump field no point is
  more than 50 um from a bump of each rail, and a die corner can be up to about 80 um from the nearest bump of a
  rail.
- Each bump serves about 4,700 um2 of die for its rail (118,100 um2 / 25).

The M9, M8 and M7 straps are sized from these 25 bumps a rail. Each bump feeds the M9 straps of its net under its
20 um pad along the pad's length; the top's floorplan writes a feed point every 2 um on each such strap into the bump
file that the IR analysis takes as its sources. M8 and M9 have a 1.96 um strap of each net every 6 um, the most that
the deck's 2 um width limit and 1 um wide-metal spacing allow, and M7 a 0.544 um strap of each net every 10.8 um.
Single feed points on 1.6 um straps 12.5 um apart read 7.8% and 8.6% once the partitions' power was counted.

The IR analysis feeds each partition at the middle of its M6 pins, and with M7 every 10.8 um the top's worst drop sat
there, at the outer partitions (1.84% VDD at p7, 1.76% VSS at p4). Over the back row the M7 straps now come every
5.4 um, in a grid of each partition whose straps all join its M6 pins. The front row keeps 10.8 um, because the back
row's buses and the clock of the channels cross it on M7: straps every 5.4 um there pushed the top's skew to 65 ps at
the slow corner (run record ``2026-12-25-top-cells``).

IR budget
~~~~~~~~~

The limit is a static drop of at most 3% per rail at 1.25 times full-load power. Drop scales with current, so that is
2.4% at full load. The levels' drops add, so we share it as follows. These are the locked ``ir_drop_pct`` values.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share
     - at 0.7 V
   * - top
     - bumps to the partition pins and the strip's cells
     - 1.9%
     - 13.3 mV
   * - partition
     - its M6 pins to its cells
     - 0.5%
     - 3.5 mV

Each macro counts 1.5 mW in the IR analysis. Full load is roughly 150 to 250 mW (an estimate), 96 mW of which is the 64
macros. At 0.7 V that is 0.21 to 0.36 A a rail, about 9 to 14 mA a bump. The sign-off's power check adds the 1.5 mW
to the register-file view's own power at the workload's activity, so each macro draws about 7 mW in its IR analysis
(56 mW of the partition's 65 mW); the grid is sized for that larger figure.

On the layouts of release 1.1's closing run the top reads 1.68% (VDD, at p3) and 1.64% (VSS, at p0), and the
partition 0.37% and 0.46%. Added and scaled to 1.25 times full load, that is 2.56% and 2.63% of the supply against the
specification's 3% (release 1.0: 2.60% and 2.58%).

Power targets
-------------

.. list-table::
   :header-rows: 1

   * - standard-cell and clock-tree power
     - limit
     - release 1.0
     - release 1.1
     - release 1.2, base and revision
   * - full load (``workload``)
     - 15% below release 1.0 (at most 116.8 mW)
     - 137.4 mW
     - 116.1 mW, -15.5%
     - 115.9 and 116.0 mW
   * - idle, against full load
     - at most 15%
     - 1.99 mW, 1.4%
     - 1.98 mW, 1.7%
     - 1.99 mW, 1.7%
   * - quarter load, against full load
     - at most 40%
     - 44.5 mW, 32.4%
     - 38.0 mW, 32.8%
     - 38.0 mW, 32.7%

These come from ``make check-power`` on the routed and extracted netlists of both levels in the closing runs
(``2026-12-25-release``, ``2026-12-25-release-1.1`` and ``2026-12-26-release-1.2``). Release 1.2's top gives its setup
slack past 15 ps on the extracted route back to power before hold repair, which paid for the hold cells that took flat
hold at the fast corner from +1.3 to +7.4 ps. The window is the bench's, about 400 core cycles. The ratios are
measured from the bench runs ``idle``, ``quarter`` and ``workload`` on the final netlists at the typical corner, with
the register files' power excluded, since their view gives 389 mW at full load where the plan first took 1.5 mW a
macro (see IR budget). Their clock pins take the partition's branch clock, whose edges the bench counts, and their view
charges every clock edge whatever the enables, so they stay outside the power aim. With the gating above, idle
traffic clocks little beyond the root gates, and a quarter load (two sets a cycle) clocks about a quarter of the stage
registers. ``make power-report`` gives each level's and the block's power at each load, split into internal, switching
and leakage power and into standard cells, clock tree and register files.

Power by unit and class
~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` charges every cell's full-load power to a unit and a class. A register belongs to the unit
that its RTL name gives, and unnamed logic to the unit of the nearest register that it feeds. The flops' clock-pin
share is their power in a second pass with every data pin held still. The tables of both releases are in runs/power/.

.. list-table::
   :header-rows: 1

   * - class, mW
     - release 1.0
     - release 1.1
   * - flop clock pins
     - 34.2
     - 26.1
   * - flop data and outputs
     - 21.0
     - 17.6
   * - clock tree buffers and gates
     - 23.9
     - 20.3
   * - combinational logic
     - 34.2
     - 31.1
   * - repair buffers
     - 16.3
     - 16.6
   * - hold buffers, scan hops included
     - 7.5
     - 4.3
   * - leakage (1.7 mW at the slow corner in both)
     - 0.2
     - 0.2

Release 1.1 took 21.3 mW off. The occupancy table's gates took its clock pins from 3.8 to 0.2 mW, since a write
clocks one group of eight pixels. The write copy fell from 18.2 to 8.2 mW, since the workload reads it almost never.
Hold buffers fell from 7.5 to 4.3 mW with the delay cells and with hold repaired on routed wires only. Empty slots read
as zeros took P1's data and P2's logic down by about 1 mW each. What remains is mostly the function at full load: every
partition takes a set a cycle, so its P1 to P3 registers clock in every cycle, and the merge and colour loops switch
with every set. The register files' write data needs 50 ps of hold, which costs about 570 delay cells a partition
(3.0 mW for eight), and the top's repair buffers (10.9 mW) carry the crossbar's lanes across the die.

Metal revisions
---------------

A released block meets functional changes after its base layers are fixed. We keep each level able to take one in metal
alone, so that only the metal masks are made again, and we judge each revision against the frozen base.

Spare cells
~~~~~~~~~~~

Each level has spare cells of about 2% of its logic cells (every standard cell but taps and ties), in groups of fifteen.
The mix follows what a logic change in this design needs. Most changes are fixes to arithmetic and to control terms, so a
group holds:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - for
   * - XOR2x2, XNOR2x2
     - 2, 2
     - sums, compares, parity, increments
   * - NAND2x1, NAND2x2, NOR2x1, NOR2x2
     - 1, 1, 1, 1
     - terms and carries, at two drives
   * - AOI21x1, OAI21x1, AOI22x1
     - 1, 1, 1
     - enables, muxes and majority terms
   * - INVx1, INVx2, BUFx2
     - 2, 1, 1
     - polarity and repair of long wires

There are no spare flops. A spare register would have no counterpart in the RTL for the equivalence checks and no place
in a scan chain, and a change that needs a register goes to a base respin. The cells are SLVT, because a change built
from spares crosses tens of microns between them. 375 cells in the partition and 330 at the top stay far below the
specification's 35% SLVT limit, and their inputs are tied, so they only leak.

A group is one row of abutted cells with a TIELO cell, which ties every input of the group. Outputs stay open. Cells and
the tie net are named ``spare_g<index>_*``. The groups stand on a regular grid over the rows that logic may use, placed
and fixed after the taps and before global placement, so the placer spreads the logic around them. No level fences its
units, and the placer spreads logic at a near-even density over these rows, so an even grid follows the logic's
density. The pitch is the smallest at which no more grid points fall on free rows than groups are wanted, and a point
is used where a free span within a quarter pitch holds the whole group. In the partition this gives 25 groups at a
16 um pitch (a 7 x 3 grid under the register-file row and four groups beside it). At the top it gives 22 groups at
48 um, ten along the strip and twelve in the channels between partitions. A group takes 1.75 um2, so the spares take
44 um2 in a partition (1.5% of its cell area) and 38.5 um2 at the top. All spare cells and ties are marked do-not-touch,
so that no repair sizes, buffers or removes them, and they stay in the final netlist, the LVS netlist and the hand-off.

Revision field
~~~~~~~~~~~~~~

The low byte of the ID register is the revision. ``fmu_revision`` drives each bit from one of a TIEHI and a TIELO cell,
and keeps both. Synthesis keeps the wrapper's cells untouched, so the read multiplexer reads each bit as a signal and not
as a constant. After global placement the free cell of each pair is set beside the one in use, next to the read logic,
and both are marked do-not-touch. Moving a bit's net from one cell of its pair to the other is a change in the lowest
metal layers alone. The base reads 0x464D5501.

ECO margin
~~~~~~~~~~

A change built from spares costs delay: each gate is a spare some microns from the next, on a wire driven by a small
cell. On the trial of the rounding change below, the 120 gates stood 20 to 85 um from the logic that they join, at 40 to
60 ps a gate at the slow corner. The registers that drive the partition's outputs (the resolved
pixel, its valid, BIST status and busy) are where late changes to its results land, such as rounding, formats and
clamps. Their paths came out of synthesis as ripple adders with 81 ps of slack after layout, which no spare change can
fit. Synthesis therefore finishes every path into them 450 ps inside the period, by a synthesis-only constraint. After
layout those paths have 350 ps or more, for 146 cells (0.8%) in the partition. The top's own logic has no such register
whose function is likely to change, and its revision field needs no time.

Budget of the changed path
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first revision rounds the resolve to nearest. The colour register of each channel loads floor((S + 4) / 8). That is
the old D value, the output stage's 11-bit sum (bits 10 to 3) behind the register's load multiplexer, plus a carry-in
of S[2] while the register loads, and the old D value itself while it holds. The change reads the old D nets and leaves
the adder alone. S[2] is built again from bits 0 to 2 of the two registered half sums, and the load is a register, so
both arrive early, but the new gates load the same register outputs that start the adder. The increment's carries are
built from pairs of old bits, so that no output is more than five gates behind an old D net.

We budgeted the path at the slow corner on a trial of the change on a scratch base, before the ECO stage was written,
and the table holds what the trial measured on its worst changed path (``color[31]``, extracted):

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - old D value at its driver's output, with two spare gates as new loads (10 fF, 103 ps in the driver)
     - 748
   * - five spare gates and their wires, 39 to 61 ps each
     - 260
   * - arrival at the register
     - 1,008
   * - required at the register (period, clock arrival, uncertainty and setup)
     - 1,038
   * - slack
     - +31

The 120 gates (30 a channel) stand 34 um on average from the logic that they join, 71 of them more than 30 um, so the
binding decides the result. Gates behind an old D value bind first, each to the nearest free spare of its kinds.
Moves and swaps then shorten the change's wires, counted as the half perimeter of each net over its gates and its base
driver or register pin. Late nets and every base net that a new gate reads count four times, since a register output
that a new gate reads also starts the base's own paths. Last, the gates on the worst changed path try the nearest free
spares and swaps with gates of their kinds, kept where the slack on placement estimates rises, until it reads 30 ps.
The gates with four loads take x2 cells. On the trial the greedy binding alone gave -313 ps, the wire refinement -3 ps
and the timing refinement +31 ps.

ECO stage
~~~~~~~~~

Each level's revision is a script on the base's final database, written under its own build folder. The partition's
stage reads a change list (gates by kind, their pins on register outputs, on the D nets before the change, or on new
nets), binds each gate to a spare as above, connects it, and moves the changed register pins. The top's stage reads the
revision value from the patched wrapper and moves each changed bit to the other cell of its pair. A revision of the top
alone has no partition change list, and keeps the base's partition: the top's stages, the revision's checks and its
hand-off then read the base partition's views, GDS and netlist, and the mask XOR runs at the top. Both stages destroy
the wires of every net whose pins changed, route those nets again by an incremental global route and the detailed
router, and leave every other wire, every cell place and size and the clock tree as they were. Timing that a change
costs is repaired with further spares and wires only. The sign-off's frozen check holds ports, placement, base layers,
clock tree, pins, pin order and outline to the base's final database. ``make eco-masks`` XORs each level's GDS
against the base's, layer by layer and flattened from the top cell, and fails where any layer other than metal and
via from M1 up differs, so the revision's list of masks made again comes from the layouts themselves.

Test
----

- Full scan, shifted in the ``shift`` mode at 10 ns.
- Chains hold at most 500 flops, and we aim at 450. Each stays within one clock domain and one level.
- Each partition has 8 chains on its scan ports, and the top has 14, so the block has 78 scan ports in and 78 out
  (partition p on bits 8p to 8p+7, the top on bits 64 to 77). The ``clk_reg`` flops form one of the top's chains.
- Flops are swapped to SDFH after the floorplan and stitched by location after the first global placement, by the
  project's database scripts.
- In each partition the clock tree stage stitches the chains again. Each chain starts at the flop nearest its scan
  input and takes its share of the flops one clock gate at a time, so that nearly every hop shares that gate's branch
  of the tree and needs no hold cells in shift. A hop from one gate to the next goes to a flop clocked at least 5 ps
  earlier where one is left. The stage traces every chain from its ports and writes the chain record that the scan
  shift check reads.
- Clock gates take ``scan_en`` on their test pin, and ``scan_en`` is buffered as a tree.
- The reset synchronizers are bypassed by ``scan_mode`` and kept out of the chains. Their flops have an asynchronous
  reset, for which ASAP7 has no scan flop, and the bypass lets the tester hold all resets through the pins during shift
  and capture. Their few flops are not tested by scan.

Checks
------

The sign-off command judges everything that it measures, at both levels. The project's short scripts cover the rest:

- SLVT share at most 35% of cells at each level
- the placed design and the flow's settings against the floorplan and scan targets (utilization, keep-outs, pin sides,
  macro orientation, chains, routing layers)
- flat skew and flat timing across the hierarchy
- the idle and quarter-load power ratios
- no macro enable raised without an access (a bench assertion)
- scan shift through all chains on the final netlist
- a short four-state simulation in which no control output is unknown after reset, through each reset alone and both
  together, on the RTL and on the final netlists of both levels
- the bench's ``bist`` run on the whole final netlist (the top with its eight partitions), and its ``bist_stuck`` run
  with the stuck bits in each partition in turn, which must fail in that partition alone
- the top's timing model against flat timing of the final netlists, port by port and corner by corner
- power of each level and of the block at idle, quarter and full load (``make power-report``), and full-load power by
  unit and class (``make power-breakdown``)
- setup and hold slack of the register files' paths at the slow corner, and how much slower a view they would absorb
  (``make regfile-slack``)
- the RTL's assertions against the surviving mutants that they answer (``make mutant-tests``)
- equivalence proofs of the surviving mutants that the checker settles (``make mutant-proofs``)
- the design at ``SURFACE_SLOTS`` = 2 and 4 (``scripts/slots_check.sh``)

Surviving mutants
~~~~~~~~~~~~~~~~~

The partition's power changes (clock gates on the occupancy groups, the write copy loaded only when read, zeros past
the record count) made the sign-off draw its mutants again, and the closing run of release 1.1 repeated that draw. After the mutants that it proved
equivalent are set aside (two in each partition draw, one in the top's control draw), the new draws catch 26 of 30
in the partition (86.7%, bar 85%) and 27 of 30 in the top (90%), and 17 of 20 (partition) and 18 of 20 (top) in
control logic (bar 70%). Both levels pass. The numbers below are those of the current draw.

The 12 survivors are listed below with their answers. A new bench run is still not possible, because the sign-off's
design check allows 12 runs and both levels have 12. The sign-off simulates its mutants without assertions, so an RTL
assertion answers a survivor only in our own test. ``make mutant-tests`` applies each such survivor's patch
(tests/mutants/) to a copy of the RTL, builds the bench with assertions on, and requires the ``bist`` run to stop on
the named assertion. The real RTL must pass all 12 runs with the same assertions, and a comment-only patch must come
out not caught. ``make mutant-proofs`` runs the equivalence checker on each proved mutant's patch against the RTL
from a 16-edge reset, and must find its case patch different. Only exit 0 counts as proved. The other proofs are
listed in ``make mutant-proofs-open``, and each had 600 s. The five open ones were run again on the release 1.1
build with 3,600 s each on two threads, then with the settings that the checker's answers named, and the two top ones
with a reset of 22 rounds; none was decided (run 2026-12-26-review-runs).

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - answer
     - result
   * - fmu_part 8
     - the clock into occupancy group 2's clock gate inverted
     - assertion ``group_loads_on_rising_edge`` (a group's counts change only while the partition clock is high)
     - caught, the ``bist`` run stops at 32 ns
   * - fmu_part 21
     - the P3 gate enable ignores ``p2_valid``
     - assertion ``p3_gate_with_valid``
     - caught
   * - fmu_part 25
     - ``lowest[2][0]`` forced to 0 in the merge
     - unreachable with eight samples; partition proof with the register file's model
     - open: undecided in 600 s on one thread, no relation between the registers found; again in 2,633 s of a
       3,600 s run
   * - fmu_part 28
     - ``blend_slot[1]`` ignores ``matched[2]``
     - a matched record 2 always stays in slot 2; partition proof with the register file's model
     - open: undecided in 600 s on one thread and again on four, with one compare point left; again in 2,704 s of a
       3,600 s run
   * - fmu_part 97 (control)
     - the BIST element counter resets to 3'b100
     - proof, BIST engine
     - equivalent
   * - fmu_part 106 (control)
     - the BIST read compare ignores ``rst_n``
     - proof, BIST engine with every later reset held 16 edges and outputs held low during a reset
     - equivalent
   * - fmu_part 109 (control)
     - ``finish`` ignores ``read_issued``
     - proof, BIST engine
     - equivalent
   * - fmu 10
     - slot 0 of one blend takes record 1's unmatched colour with its bit 7 set
     - unreachable, because record 0 must be evicted and the nearest of five candidates cannot hold the fewest of
       eight samples; partition proof with the register file's model
     - open: undecided in 600 s on one thread, with one compare point left; again in 2,673 s of a 3,600 s run, the
       point left at the blend's kept colour bit 7
   * - fmu 11
     - ``cleared_q[3]`` stuck at 1
     - assertion ``a_cleared_after_low``, and a proof on the top
     - caught; the proof is undecided in 600 s on one thread
   * - fmu 14
     - the register port's read data reloads while ``reg_ack`` is 1
     - the bench checks that ``reg_rdata`` is steady while ``reg_ack`` is 1, and the core holds its data until the
       request falls; proof on the top
     - open: undecided in 600 s on one thread, with 32 compare points left; again in a 3,600 s run, whose budget
       ran out
   * - fmu 91 (control)
     - STATUS.BIST_FAIL updated outside a BIST run
     - outside a run ``cleared_q`` and the partitions' done and fail hold, so the update writes the value already
       there; proof on the top
     - open: undecided in 600 s on one thread; again in 2,638 s of a 3,600 s run
   * - fmu 102 (control)
     - one partition's BIST read compare ignores reset (``!rst_n`` stuck at 0)
     - proof, as for 106
     - equivalent

The partition proofs read the register file's model without the bench's probes and injected faults, so the records
read back are the ones written. The top proofs keep the 64 register files as cells, because with their model the
top's synthesis passed 8 GB within two minutes, and they stretch both resets to 16 edges of their own clocks.
Five survivors stay open. Each is read as reachable only through inputs that the design never gives, but the
checker did not prove it, so each counts as a survivor.

The base of release 1.2 draws the same mutants, with the same verdicts. The metal revision's draw is the base's too:
only one top mutant moved, from line 110 to line 113 of the resolve's file, and the bench still catches it. No mutant
falls in the rounding. The three survivors that assertions answer are run again on the revision's RTL and bench by
``make mutant-tests-eco``, and the four proofs cover the revision's unchanged BIST.

RTL status
----------

The RTL was frozen for release 1.0 at commit 2dc1b05, which gave the register port's flops a registered reset.
Release 1.1 changed the partition for power (commits 068e974 and 0451484) and added assertions that answer surviving
mutants (commits d3c8d11 and d9ec726), and is frozen again at commit 3212072, the commit of its closing run. From there
on a change under ``rtl/`` needs the whole sign-off at both levels again, and the bench's coverage is part of the
landing checks (``make test``).

Release 1.2 added the revision wrapper and its use in the register read (commit c9de2a0), and its base's RTL is frozen
at commit a46e2ee, the commit of the base's record run; its closing run was at fa0578d, whose changes after a46e2ee are
in the layout flow, the checks and the documents alone. Its bench, model and register-file model are release 1.1's. The
metal revision changes RTL, bench and model only through the patches in eco/, which ``make eco-src`` applies to a copy,
and the revision's own function checks run in the landing checks beside the base's.
