Register port and tolerance mends
=================================

Two faults of release 1.4's RTL, each found by a new case of the bench, and a flow check that was weaker than its
comment. The RTL changes are in ``5321f44``, the bench's cases in ``332589b`` and ``7e84d60``, and the flow check in
``e462ddb``. The new base built from them is closed in runs/2026-12-27-release-1.5.rst.

Acknowledged access served again after a core reset
---------------------------------------------------

The register side passed ``reg_req`` to the core (``req_q <= reg_req``) whether or not the access had been
acknowledged, and a core reset clears the core's half of the handshake. A request still up after the release was taken
as a new one: the acknowledged write was performed again, ``reg_ack`` rose a second time for one request, and a CTRL
write started its flush or BIST run twice.

The ``reset_core`` run gained three cases: a CLEAR_COLOR write whose acknowledge comes early and is seen during the
reset, with ``reg_req`` held to the release and the next access started as soon as ``reg_req`` has been sampled low;
a FLUSH and a BIST_START write held ten ``clk_reg`` edges after their acknowledge with a reset in the hold; and a sweep
of the reset's assertion over every half ``clk_reg`` cycle of a CLEAR_COLOR or DEPTH_TOL write, with the request held
0, 1, 3 and 10 edges after the acknowledge (120 positions). The register-port monitor counts the acknowledges of each
request. On release 1.4's RTL (``rtl/`` of ``271c42a`` under the final bench) the run fails::

    ERROR 25836.373 ns test reset_core: reg_ack fell while reg_req was still held
    ERROR 25841.373 ns test reset_core: reg_ack rose with no request held
    ERROR 25876.373 ns test reset_core: a read started at once after a write acknowledged at a core reset returned 22222222, expected 00000000
    ERROR 25926.373 ns test reset_core: CLEAR_COLOR reads 22222222 after a write acknowledged at a core reset and a read, expected 00000000

With the run's error limit lifted, every variant of the held CTRL write failed as well (a second acknowledge, a second
flush, STATUS 00000002 after a BIST_START write), and the sweep failed at 2, 6 and 19 positions for holds of 1, 3 and
10 edges.

Mend: a ``clk_reg`` flop (``acked_q``) is set by the acknowledge and cleared when ``reg_req`` is sampled low. Where a
core reset forces the acknowledge low, the request passed to the core is held low until ``reg_req`` falls. The first
version of the early-acknowledge case raised its next request half a ``clk_reg`` cycle after lowering the last, so no
rising edge sampled ``reg_req`` low and no design could tell the two requests apart; the run hung to its watchdog on
the mended RTL. The interface now states that ``reg_req`` is 0 at one rising ``clk_reg`` edge between two requests,
the case waits for that edge, as the case first written for this fault does (edge 6), and the monitor fails any
request raised before it (seen to fire on the first version of the case).

DEPTH_TOL write taken by sets accepted before it
------------------------------------------------

The core wrote the tolerance as soon as the request reached it, and a partition takes it when a set enters P0, so sets
accepted before the request that still waited in the intake, the grant or the transport registers took the new value.
The ``regs`` run gained the case of sixteen sets queued for one partition, 1,000 behind full-coverage surfaces, with a
DEPTH_TOL write of 10 over 2000 requested 0 to 9 core cycles after the second beat (18 rounds over all eight
partitions). On release 1.4's RTL 110 of the 288 sets resolved to 00000000 in place of 55555555::

    ERROR 6980.666 ns test regs: address 63 (partition 7, pixel 7, case lane 7 of a beat accepted 2.9 core cycles before the DEPTH_TOL request) resolved to 00000000, expected 55555555 ...
    ERROR 6981.575 ns test regs: address 71 (partition 7, pixel 8, case lane 0 of a beat accepted 1.9 core cycles before the DEPTH_TOL request) resolved to 00000000, expected 55555555 ...

Mend: a DEPTH_TOL write is performed only when the intake, the grants and the partitions' pipelines are idle, and while
it waits the register decode holds the intake's ready flop low. A second case in the ``regs`` run offers beats to eight
partitions in every cycle and requests twelve DEPTH_TOL writes in the stream. It requires each acknowledge within 6
``clk_reg`` edges of the request, ``in_ready`` low inside each write and in no other cycle, and an exact resolve. With
the intake left running it would wait for ever (seen on a scratch copy of the RTL without the hold). On the mended RTL
each write was acknowledged at edge 6 with ``in_ready`` low for 11 cycles; on release 1.4's RTL at edge 4 with
``in_ready`` never low, so that check failed all twelve.

Port figures
------------

The interface's figures for the flush, BIST, register port and reset release were read in a scratch copy of the bench
with probes (not committed), on the mended RTL at 909 and 833 ps.

=================================================================== =============== ===============
figure                                                              909 ps          833 ps
=================================================================== =============== ===============
first resolved beat after the flush's start, nothing in flight      +10 edges       +10 edges
the same, 24 phases of two beats queued for one partition, worst    +34 edges       +34 edges
FLUSH_BUSY falls, ``in_ready`` rises, after the edge of the last    +1, +2 edges    +1, +2 edges
take
``out_valid`` gaps between the first and last beat (measure,        0               0 (measure)
random, resolve and regs runs)
BIST_BUSY falls, ``in_ready`` rises, after the start                +1,289, +1,290  +1,289, +1,290
``reg_ack`` after the edge that samples ``reg_req`` high, low       3, 3 edges      3, 3 edges
``in_ready`` after the core reset's release (four phases)           4th edge        4th edge
``in_ready`` low while a DEPTH_TOL write waits, 24 phases, worst    25 cycles       25 cycles
=================================================================== =============== ===============

Top placement stage and unconstrained endpoints
-----------------------------------------------

flow/fmu/detail_place.tcl only printed the count, with a comment that the functional constraints leave the data pin of
``u_reg_side.u_core_sync.stage1`` unconstrained. The constraints do bound ``rst_core_n`` into every ``clk_reg`` data
pin, and the router's timer times that path (+752 ps at placement), but its ``check_setup`` still lists the pin, since
only an unclocked input reaches it. The sign-off's own check passes it (``endpoints/func``: 0 unconstrained). The
shared check now counts a listed endpoint as constrained when the timer finds a bounded path to it, and the top's stage
calls it with an empty list of endpoints untimed on purpose::

    unconstrained endpoints: 1, 0 of them untimed on purpose, 1 bounded by a maximum delay

``make check-endpoints-case`` runs the stage on the top's repaired placement with
tests/cases/fmu_reset_bound_dropped.sdc, where a false path cuts that bound, and passes only when the stage stops::

    unconstrained endpoints: 1, 0 of them untimed on purpose, 0 bounded by a maximum delay
      u_reg_side.u_core_sync.stage1$_DFF_P_/D
    Error: detail_place.tcl, 18 1 endpoints are unconstrained

Mutants and coverage
--------------------

The mutant check ran on the mended RTL with the final bench, ``signoff run --only lock,design,bench,coverage,mutants``
at each configuration: at 909 ps before the new base's layout was built, and at 833 ps while it was built. A first
run, on the mended RTL with release 1.4's bench, caught 25 of 30 at ``fmu`` (bar 26): the new mutants of the tolerance
wait (``write_s`` stuck at 0, now caught by the queued-sets case) and of the intake hold (``intake_hold`` stuck at 0)
survived, and the case in traffic was written for the second.

=================== ============== ============== ============================
configuration       all            control        coverage (lines, branches)
=================== ============== ============== ============================
``fmu_part``        26 of 30       17 of 20       100%, 100%
``fmu``             27 of 30       18 of 20       99.7%, 99.2%
``fmu_part_1200``   26 of 30       17 of 20       100%, 100%
``fmu_1200``        27 of 30       18 of 20       99.7%, 99.2%
=================== ============== ============== ============================

The new write-flag mutant of the tolerance wait is drawn at number 7 of the top's draw and caught by ``regs``. It
shifts three of the top's survivors by one, so release 1.4's fmu 9, 10 and 13 are now fmu 10, 11 and 14; the patches
and lists were renamed. The survivors are release 1.4's.

Not checked, or thin
--------------------

- No bench case checks the interface's bound of 30 core cycles on a DEPTH_TOL write's wait; the scratch runs read 25.
  The case in traffic bounds the acknowledge at 6 ``clk_reg`` edges, derived from a 9-cycle path to the macro write.
  The RTL waits 11 cycles there, which fits that bound at 909 and 833 ps but would not at a much longer core period.
- The early-acknowledge case sees the acknowledge inside the reset in all four of its rounds, so its branch for a write
  served after the release is not taken. The sweep covers CLEAR_COLOR and DEPTH_TOL writes; CTRL writes only in the
  held-write cases.
- The flush's bound of 40 edges to the first beat is checked by no bench case (34 in the scratch runs).
