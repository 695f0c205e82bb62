Power recovery for release 1.1
==============================

Release 1.0's full-load standard-cell and clock-tree power was 137.4 mW at the typical corner (power report of the
closing run ``2026-12-25-release``). Release 1.1 aims at 15% less, at most 116.8 mW, with every 1.0 target held. The
register files' 389.1 mW stay outside the aim: their clock pins take the partition's branch clock, whose edges the
locked bench counts, and their view charges every clock edge whatever the enables.

Where the power went
--------------------

``make power-breakdown`` (commit 6893bf7) reads the power report's ``workload`` dump, times every cell at the
typical corner, finds the flops' clock-pin share in a second pass with their data pins held still, and charges
unnamed logic to the unit of the nearest register that it feeds. Its table for the 1.0 layouts is
runs/power/breakdown-1.0.txt. By class, both levels, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0
     - share
   * - flop clock pins
     - 34.2
     - 24.9%
   * - flop data and outputs
     - 21.0
     - 15.3%
   * - clock tree buffers and gates
     - 23.9
     - 17.4%
   * - combinational logic
     - 34.2
     - 24.9%
   * - repair buffers
     - 16.3
     - 11.9%
   * - hold buffers, of which on scan hops
     - 7.5, 1.1
     - 5.5%
   * - leakage (RVT, LVT, SLVT)
     - 0.22 (1.75 at the slow corner)
     - 0.2%

The ten largest consumers, unit and class (the eight partitions together):

1. partition P2, combinational logic (the merge loop), 11.1 mW
2. partition P3, combinational logic (the colour loop), 8.8 mW
3. partition P2, flop clock pins, 7.3 mW
4. partition P1, flop clock pins, 7.1 mW
5. top crossbar and transport, repair buffers, 6.1 mW
6. partition P1, flop data and outputs, 5.6 mW
7. partition P3, flop clock pins, 5.1 mW
8. partition write copy, flop clock pins, 4.7 mW
9. partition write copy, hold buffers (on the register files' write data), 4.1 mW
10. partition P2, clock tree buffers, 4.0 mW

Three findings stood out. The occupancy table's 384 flops took 3.8 mW of clock pins for one changed pixel a write. The
write copy took 18 mW in all, while the workload hit it at d = 4 almost never (its P3 colour flags toggled a handful of
times in 400 cycles). Leakage is 0.2% of the total at the typical corner, so threshold-voltage swaps can gain little
there. The blend multipliers, a suspect at first, were already quiet: their factors are zero unless a record matches.

Attempts
--------

Each attempt is a layout of both levels from the floorplan to the final database on 4 threads, measured with
``make power-report`` and ``make power-breakdown``.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - full load, mW
     - against 1.0
     - outcome
   * - a1
     - occupancy clocked by groups of eight pixels; write copy loaded only when read; empty slots read as zeros; resolve
       sum inputs held at zero; hold repaired with the RVT delay cells, and in the partition only after global routing
     - 115.66
     - -15.8%
     - the top's sign-off slack failed by 0.4 ps (``out_ready`` to ``u_collect.u_gate_out``), read +6.9 ps by the
       flow's extraction
   * - a2
     - as a1, with the top extracted by OpenROAD's extractor and the ECO's hold floor at 2 ps
       (``2026-12-25-hold-correlation``), and the register file's setup derated by 10%
     - 115.10
     - -16.2%
     - top slack and electrical passed (+21.8, +5.0 ps); the partition's port-buffer check failed on ``scan_out``
   * - a5
     - as a2, with a buffer on each partition scan output and the top's hold repaired to 10 ps for flat timing
     - 117.09
     - -14.8%
     - flat hold went from -0.4 to +4.6 ps; the layout change moved 420 more hold cells into the partition
   * - a6
     - as a5, with the partition's spare slack given back to power after hold repair
     - 116.77
     - -15.0%
     - kept
   * - a7
     - as a6, with power recovery before hold repair at both levels
     - not measured
     -
     - dropped: the top's ECO read setup at +0.4 ps

The resolve gating of a1 was found to make no difference in gates (FMU design review, P1) and was taken back. The
closing run ``2026-12-25-release-1.1`` measures the released layouts.

What limits the rest
--------------------

The partition's pipeline registers clock every cycle at full load, since each partition takes one set a cycle, so P1
to P3 keep their 19.5 mW of clock pins. The merge and colour loops' logic is the function itself. The register files'
write data needs 50 ps of hold at every corner, which costs about 570 delay cells a partition switching with the data
(2.4 mW). The top's repair buffers carry the crossbar's broadcast of each lane across the die.
