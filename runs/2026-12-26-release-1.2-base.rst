Release 1.2 base record run
===========================

Runs ``2026-12-26-release-1.2-base-part`` and ``2026-12-26-release-1.2-base-top``: ``make signoff-base
SIGNOFF_ARGS=--record`` on a fresh clone of the project placed beside its lock, with an empty build folder, on 4
threads. Make rebuilt both levels from the sources to GDS, and the sign-off command gave SIGNOFF PASS at each level,
with the lock check passing::

    SIGNOFF PASS fmu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu: 30 passed; not applicable: frozen, antenna, faults, record

The first call, at ``c02c84b``, failed the partition's electrical check on three hold cells at a register
file's write data (slew up to 0.469 ns against 0.32 ns), and was stopped. The route stage now repairs design rules once
more after power recovery (``4dd836e``). The second call started at ``4dd836e``. Before the top was built, the clone
took ``a46e2ee``, whose top route stage no longer stops on global-route edges filled exactly to capacity (one such
edge, with no overflow, had stopped the same top in a scratch build), so both levels' layouts and sign-off runs are
those of ``a46e2ee``. The own checks ran after the clone took ``c49ae62``, which changes only the checks: their inputs
can be given (for the revision), and the power breakdown counts the spare cells as a unit.

The base's bench, model and register-file model are release 1.1's: ``git diff 3212072 -- tb model models`` is empty.

Base record
-----------

``make base-record`` wrote the GDS SHA-256 of the base into signoff/base_gds.sha256::

    0af06bc98842dc34aba14e70f64589936a43b4406bfc489a13543c29253796ac fmu_part
    96f3674e14244c18e51efe7e63b452836f556f85d880822a278cc65cd4aefb78 fmu

The partition's GDS streamed to the same bytes in a scratch build of the same sources, so the flow repeats exactly at
4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, slow corner
     - +29.9 ps
     - +20.4 ps; flat +24.2 ps
   * - hold, worst corner
     - +7.4 ps (fast)
     - +10.1 ps; flat +7.4 ps (fast)
   * - skew
     - 10.5 to 20.9 ps (share 50)
     - 37.3 to 49.2 ps (share 50); flat 41.5 to 52.5 ps
   * - static IR drop at full load
     - 0.38% VDD, 0.36% VSS
     - 1.68% VDD, 1.71% VSS
   * - mutants caught
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.2%
   * - placed cells
     - 22,972 (spares 375, ties 25)
     - 31,849 (spares 330, ties 22); block 215,625
   * - utilization
     - 54.6% placed, 56.4% final
     -

The static drop of both levels added and scaled to 1.25 times full load is 2.57% (VDD) and 2.59% (VSS).

Own checks on the base:

- SLVT share 5.6% in the partition, 10.7% at the top, 6.4% in the block: pass.
- Flat timing and skew (above), four-state runs of the RTL and the final netlists, scan shift through the 8 and 78
  chains, BIST and ``bist_stuck`` in each partition on the whole final netlist, the register files' path slack (setup
  +245.7 and +309.5 ps, hold +173.5 and +104.4 ps) and the mutant proofs (4 proved): pass.
- Power ratios: idle 1.7% (2.02 mW) and quarter load 32.8% (38.4 mW) of full load: pass.
- Power report: full load of standard cells and clock tree 117.07 mW at the typical corner, against release 1.1's aim
  of 116.8 mW. Missed by 0.27 mW.
- Timing model against flat timing: 5,272 of 5,322 figures within 3 ps at the slow and typical corners and 5,276 at
  the fast. Failed.

Flat hold against power
-----------------------

Flat hold at the fast corner reads +7.4 ps, against the +4 ps that release 1.2 asks for (release 1.1 read +1.3 ps).
The top's hold repair now treats its sample-stream input ports as launched 12 ps early, where the flat timing reads
them worse than the top alone (``2026-12-26-flat-hold``). That cost 0.38 mW of hold cells in the intake (0.44 to
0.82 mW). Against release 1.1 the top's crossbar repair buffers also read 0.68 mW more and the partitions 0.44 mW more
in all, a layout's spread. Full load went from 116.13 to 117.07 mW, 0.27 mW over the aim, which stays.

The timing model's misses are the in_data and out_ready ports' setup and hold figures (up to 5.6 ps, in_data[95] at the
fast corner: model -140.8 ps, flat -146.4 ps), the ports that the same repair gave hold cells. That repair is the
likely cause, but it is not shown. Both misses stand in signoff/pending.

Both were mended before the closing run (``2026-12-26-release-1.2``). The model's misses came from the layout tool's
timer, which counted the inputs of an AO32 gate of the intake that carry one signal as switching together, not from
the hold cells; and power recovery at the top took full load to 115.94 mW.

Not checked here: the DRC windows that the sign-off did not draw, and the mutants that stay open (fmu_part 25 and 28,
fmu 9, 13 and 91).
