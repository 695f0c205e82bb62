DEPTH_TOL write in a running stream
===================================

Release 1.5 kept the sample sets accepted before a DEPTH_TOL write on the old tolerance by stopping the stream while
the write waited. The sustained rate must hold through such a write, so the mend of release 1.5 was not complete. The
RTL change is in ``c0b42af``, the bench's cases in ``f100e31``, and the interface and plan in ``ac3519f`` and
``67932a2``. The new base built from them is closed in runs/2026-12-27-release-1.6.rst.

Cause
-----

The register decode performed a DEPTH_TOL write only when ``drained`` was 1 (intake empty and partitions idle), and
while it waited it held the intake's ready flop low. The partitions' idle flag follows the clock branches' hold, which
runs seven edges after every grant, so under a stream the write was performed only once the stream had been stopped.
On release 1.5's RTL, with beats naming eight partitions in every cycle, ``in_ready`` fell at the fourth core edge after
the write was sampled and stayed 0 for 11 cycles, and the acknowledge came at the sixth ``clk_reg`` edge. A write taken
just after a core reset release waited for the same hold with nothing in flight.

Only the sets accepted before the request have to reach P0 first, where a partition takes the tolerance two edges after
the grant. The decode now marks, at the first edge of the wait, the intake entries that hold lanes not yet granted,
clears a mark at the edge after its entry holds none, and performs the write in the first cycle with no mark left, never
in the first cycle of the wait. The intake's ready flop takes the sequencer's next state alone again. The FMU plan,
Register port, derives the bound of 1 to 17 core cycles beyond another write.

Test
----

The ``regs`` run's case of DEPTH_TOL writes in sustained traffic now fails on any cycle of the stream with ``in_ready``
at 0, through the writes as well as between them, and counts the beats accepted against the cycles of each tile. Its
probes keep checking the sets accepted before each request on the old value and those after the acknowledge on the new
one. The acknowledge is bounded from the interface: another write is acknowledged by the fourth ``clk_reg`` edge after
the one that samples ``reg_req``, and 17 core cycles hold at most four more edges at 909 ps, so edge 9 counted from the
request's rise (edge 6 in an idle block, where the write waits one cycle). The case of sixteen sets queued behind a
DEPTH_TOL write checks the same bound on each of its 18 writes. On release 1.5's RTL (``rtl/`` of ``4241535`` under the
new bench) the run fails::

    ERROR 7881.373 ns test regs: in_ready was 0 for 11 cycles from 7830.581 ns in a stream to eight partitions, in DEPTH_TOL write 0 (requested at 7823.873 ns, reg_ack at 7851.373 ns)
    ERROR 8289.626 ns test regs: the stream to eight partitions took 470 beats in 536 cycles around the DEPTH_TOL writes of tile 0

On the mended RTL all twelve runs pass at 909 ps, and the ``regs`` run in the four-state simulator as well.

===================================================== ========================= =========================
figure (bench, 909 ps)                                release 1.5 RTL           mended RTL
===================================================== ========================= =========================
``in_ready`` low in each write in traffic             11 cycles                 0
beats accepted in tile 0 of the traffic case          470 in 536 cycles         531 in 531 cycles
latest acknowledge, traffic / queued / idle           edge 6 / 8 / not read     edge 5 / 6 / 4
===================================================== ========================= =========================

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants`` at each configuration on the mended RTL and final bench
(``dd266eb``), before the closing call's layout: ``fmu_part`` 26 of 30 and 17 of 20, ``fmu`` 27 of 30 and 18 of 20, as
in release 1.5. A scratch layout of the same RTL, which wrote the base record (setup +10.2 ps and hold +8.1 ps at the
top at 833 ps in a sign-off run limited to slack, electrical and clocks), was built before this check, since the layout
does not read the bench; a first check at 909 ps with the bench of ``f100e31`` gave the same figures. The top's draw
keeps its survivors' numbers (fmu 10, 11, 14, 91 and 102). The mutant that release 1.5's intake hold gave is gone with
the hold, and the write-flag mutant of the tolerance access (fmu 7) is caught by ``regs``. At 833 ps the first try
failed before any mutant ran, on a race of the bench at a core reset asserted on a core edge (below).

Bench race at 833 ps
--------------------

The first mutant check at 833 ps stopped before any mutant ran, since ``reset_core`` failed with no mutant on::

    ERROR 34521.603 ns test reset_core: in_ready 1, out_valid 0 while rst_core_n is low

The sweep of held writes asserted the core reset at 34521.603 ns, which at 833 ps is the ps of a rising core edge. The
bench's monitor at that edge read ``rst_core_n`` at 0 while ``in_ready``, which the RTL forces low through the
synchronizer's asynchronous reset and an AND, was not yet updated in that time step. The mended RTL's DEPTH_TOL write
takes other cycles, so the run's later events moved and one assertion landed on an edge. The bench (``dd266eb``) now
judges each reset check by the reset's level just before the edge, from the times that its reset tasks record, and
leaves an assertion on an edge to the check 1 ps after it, which was already there. The same race was mended in the
count of edges after a core release and in the register-port monitor's checks during a core or register reset; only the
one assertion above landed on an edge in the current runs. A scratch copy of the RTL with ``in_ready`` not forced low in
reset still fails ``reset_core`` at the monitor (``ERROR 46.814 ns test reset_core: in_ready 1, out_valid 0 while
rst_core_n is low``). All twelve runs pass at 909 and 833 ps in Verilator and in the four-state simulator.

Not checked, or thin
--------------------

- The acknowledge bound is counted in ``clk_reg`` edges, so a write that waited somewhat longer than 17 core cycles could
  pass it: a scratch copy of the RTL that held the write 20 cycles was acknowledged at edge 8 and passed the traffic and
  queued bounds, and only the idle-block bound of edge 6 caught it (one held 40 cycles failed the queued case at edge
  11). The queued case never makes the write wait long, since the core sees the request only after most of its sixteen
  sets have been granted.
- No bench case reaches the full 17-cycle wait, which needs two beats of eight lanes for one partition in the intake
  when the request is seen.
