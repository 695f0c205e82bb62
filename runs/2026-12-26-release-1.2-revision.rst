Release 1.2 metal revision
==========================

Runs ``2026-12-26-release-1.2-revision-part`` and ``2026-12-26-release-1.2-revision-top``: on the build of the base's
record run (``2026-12-26-release-1.2-base``), the ECO stages made the revision from the base's final databases, and
``make signoff-steps STEPS="signoff-part-eco signoff-top-eco" SIGNOFF_ARGS=--record`` signed it off, on 4 threads, in
the clone at ``c49ae62`` (the ECO stages and change lists of ``a46e2ee``)::

    SIGNOFF PASS fmu_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmu_eco: 31 passed; not applicable: antenna, faults, record

The revision is the base's patched copy: eco/rtl.patch (the resolve's output stage rounds, the revision wrapper reads
0x02) and eco/bench.patch (the model rounds and reads its own ID, and the resolve run gains the directed rounding
cases), applied by ``make eco-src``. ``equiv`` compared each level's final netlist with the patched RTL's synthesis and
``rtl`` with the patched RTL, and both passed.

Partition
---------

The ECO stage bound the 120 gates of eco/fmu_part_round.tcl to spares: late gates first, then moves and swaps that
shorten the change's wires, then six timing moves and swaps that took the worst changed path on placement estimates
from -18.8 to +9.4 ps. It routed 196 nets again with 0 router markers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares used, by kind, of those placed
     - 120 of 375: XOR2x2 32 of 50, NOR2x2 18 of 25, NAND2x2 15 of 25, NOR2x1 14 of 25, NAND2x1 13 of 25, XNOR2x2 12
       of 50, INVx2 10 of 25, AOI21x1 4 of 25, INVx1 2 of 50
   * - distance from the logic that each joins
     - 3.7 to 84.2 um, 33.9 um on average, 71 over 30 um (list below)
   * - frozen check
     - ports, placement, base layers, clock tree, pins, pin order and outline: 0 changes; cells added, removed,
       resized, moved: 0, 0, 0, 0; nets rerouted 204 (the stage destroyed and routed 196)
   * - changed paths, slow-corner setup
     - +29.1 ps at ``color[31]``, against the plan's budget of +31 ps (the trial's); all 32 met
   * - changed paths, fast-corner hold
     - +80.0 ps or more
   * - slew on the changed paths
     - 135 ps at most on the worst one (a NAND2x2 with four loads); every pin within the 320 ps limit (electrical)
   * - masks (layer-by-layer XOR against the base)
     - M2 to M6 and V1 to V5 differ (20/0, 21/0, 25/0, 30/0, 35/0, 40/0, 45/0, 50/0, 55/0, 60/0); every other layer
       equal
   * - sign-off slack
     - setup +29.6 ps, hold +7.4 ps; IR 0.38% VDD, 0.36% VSS; mutants 26 of 30 and 17 of 20; coverage 100%, 100%

.. image:: img/fmu_part_spares.png
   :alt: The partition's spare groups after the revision, the 120 used cells in red and the 255 free in blue, under the register-file row in grey

The worst changed path, from the stage's own timing at the slow corner::

    6   15.2  194.7  147.1  341.2 ^ u_resolve.far_sum_q[3][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    3    8.2   97.6   87.2  759.8 v _24333_/Y (AO32x1_ASAP7_75t_R)
    1    5.1   58.4   46.4  806.2 ^ spare_g12_nand2x2_0/Y (NAND2x2_ASAP7_75t_SL)
    1    9.5   63.1   34.6  840.8 v spare_g19_nor2x2_0/Y (NOR2x2_ASAP7_75t_SL)
    4   15.6  134.9   61.5  902.3 ^ spare_g17_nand2x2_0/Y (NAND2x2_ASAP7_75t_SL)
    1    4.2   72.7   53.5  955.8 v spare_g11_nor2x1_0/Y (NOR2x1_ASAP7_75t_SL)
    1    3.3   25.9   52.7 1008.6 ^ spare_g12_xor2x2_0/Y (XOR2x2_ASAP7_75t_SL)
                            1038.6   data required time
                              29.1   slack (MET)

The sign-off's partition run reads +29.6 ps as the partition's worst setup.

Top
---

The ECO stage read the revision value 0x02 from the patched wrapper and moved bits 0 and 1 to the other tie cell of
their pairs, which abut: bit 0 from TIEHI to TIELO, bit 1 from TIELO to TIEHI. Each cell that gave up its bit keeps an
open net, as the free cell of each pair has in the base. 2 nets were routed again, with 0 router markers. The top takes
the revised partition's GDS, abstract, timing views and run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - frozen check
     - ports, placement, base layers, clock tree, pins, pin order and outline: 0 changes; cells added, removed,
       resized, moved: 0, 0, 0, 0; nets rerouted 2
   * - levels
     - the revised partition's own run (``build/signoff/fmu_part_eco``) says PASS
   * - masks
     - the same ten layers as the partition's; M1, M7 to M9 and V6 to V8 equal
   * - sign-off slack
     - setup +20.4 ps, hold +10.1 ps; IR 1.68% VDD, 1.71% VSS; mutants 27 of 30 and 18 of 20; coverage 99.7%, 99.2%

Liberty of the partition
------------------------

``make eco-liberty`` at a 20 ps input slew and a 1 fF load: 78 of 944 arcs moved by 1 ps or more at the slow corner, 48
at the typical and 28 at the fast. The integration notes list them by port. The minimum-period arc rose from 884.8 to
909.0 ps at the slow corner, while the same session reads the worst internal setup slack as +24.2 ps (base +24.4 ps);
that rise is not explained.

Own checks on the revision
--------------------------

``make checks-eco`` ran the base's own checks on the revision's netlists, parasitics, views, RTL copy and bench, with
the base's scan chains, and ``make mutant-tests-eco`` and ``make eco-masks`` ran beside it:

- SLVT share 5.6%, 10.7% and 6.4%; flat setup +23.6 ps (slow), flat hold +7.4 ps (fast); skew within 100 ps flat
  (41.5 to 51.8 ps), the partition's share 10.1 to 20.9 ps and the top's 37.3 to 49.2 ps: pass.
- Four-state runs of the RTL copy and the final netlists, scan shift through the 8 and 78 chains, BIST with each
  partition stuck in turn on the final netlist, the register files' path slack and the mutant proofs (4 proved): pass.
- Power ratios: idle 1.7% (2.02 mW) and quarter load 32.8% (38.5 mW) of full load (117.17 mW): pass.
- The revision's mutant tests: 3 of 3 caught, the revision's RTL passes its twelve runs.
- The masks: 10 layers differ at each level, all of them metal or via: pass.
- Power report: full load of standard cells and clock tree 117.17 mW (96.78 and 20.39 mW) at the typical corner,
  compared with the revision's own sign-off runs; 0.37 mW over release 1.1's aim, as on the base. The power breakdown
  counts the 120 used spares in a unit of their own: pass.
- Timing model against flat timing: 5,272 of 5,322 figures within tolerance at the slow corner, 5,276 at the fast, the
  same misses as the base's (in_data and out_ready): fails, and stands in signoff/pending.

Used spares
-----------

Each gate of the change, its path class (late: behind an old D value), the spare that builds it and its distance from
the mean of the base cells that it reads or feeds (the stage's spares_used.rpt)::

    gate         path   spare cell                   kind                         x (um)   y (um) from (um)
    c0_a0        early  spare_g13_nor2x2_0           NOR2x2_ASAP7_75t_SL           104.4     25.2     52.5
    c0_t1        early  spare_g03_nor2x2_0           NOR2x2_ASAP7_75t_SL            56.4      9.3     10.9
    c0_x1        early  spare_g03_xor2x2_0           XOR2x2_ASAP7_75t_SL            58.3      9.3      8.9
    c0_k2n       early  spare_g03_aoi21x1_0          AOI21x1_ASAP7_75t_SL           56.9      9.3     10.6
    c0_x2        early  spare_g09_xor2x2_1           XOR2x2_ASAP7_75t_SL            42.9     25.2     33.0
    c0_rn        early  spare_g01_xor2x2_1           XOR2x2_ASAP7_75t_SL            24.5      9.3     31.6
    c0_g         early  spare_g01_nor2x2_0           NOR2x2_ASAP7_75t_SL            22.0      9.3     30.3
    c0_gn        early  spare_g04_invx1_1            INVx1_ASAP7_75t_SL             69.8      9.3     12.7
    c0_p01n      late   spare_g03_nand2x1_0          NAND2x1_ASAP7_75t_SL           55.1      9.3     23.5
    c0_p23n      late   spare_g03_nand2x2_0          NAND2x2_ASAP7_75t_SL           55.5      9.3     25.0
    c0_p45n      late   spare_g02_nand2x1_0          NAND2x1_ASAP7_75t_SL           39.0      9.3     41.8
    c0_d4n       late   spare_g03_invx2_0            INVx2_ASAP7_75t_SL             54.5      9.3     26.0
    c0_p45       late   spare_g02_invx2_0            INVx2_ASAP7_75t_SL             38.5      9.3     41.7
    c0_p03       late   spare_g02_nor2x2_0           NOR2x2_ASAP7_75t_SL            40.3      9.3     39.2
    c0_q46n      late   spare_g09_nand2x2_0          NAND2x2_ASAP7_75t_SL           39.5     25.2     56.0
    c0_c1n       late   spare_g10_nand2x1_0          NAND2x1_ASAP7_75t_SL           55.1     25.2     38.5
    c0_c2        late   spare_g04_nor2x1_0           NOR2x1_ASAP7_75t_SL            71.4      9.3      8.3
    c0_c3n       late   spare_g04_nand2x2_0          NAND2x2_ASAP7_75t_SL           71.0      9.3      9.0
    c0_c4n       late   spare_g02_nand2x2_0          NAND2x2_ASAP7_75t_SL           39.5      9.3     32.7
    c0_c5        late   spare_g03_nor2x1_0           NOR2x1_ASAP7_75t_SL            55.9      9.3     25.0
    c0_c6        late   spare_g02_nor2x1_0           NOR2x1_ASAP7_75t_SL            39.9      9.3     40.6
    c0_c7        late   spare_g09_nor2x1_0           NOR2x1_ASAP7_75t_SL            39.9     25.2     55.8
    c0_o0        late   spare_g10_xor2x2_0           XOR2x2_ASAP7_75t_SL            58.3     25.2     35.4
    c0_o1        late   spare_g03_xnor2x2_1          XNOR2x2_ASAP7_75t_SL           60.1      9.3     19.5
    c0_o2        late   spare_g04_xor2x2_0           XOR2x2_ASAP7_75t_SL            73.8      9.3      6.6
    c0_o3        late   spare_g04_xnor2x2_0          XNOR2x2_ASAP7_75t_SL           75.0      9.3      7.3
    c0_o4        late   spare_g03_xnor2x2_0          XNOR2x2_ASAP7_75t_SL           59.5      9.3     21.3
    c0_o5        late   spare_g03_xor2x2_1           XOR2x2_ASAP7_75t_SL            58.9      9.3     22.6
    c0_o6        late   spare_g02_xor2x2_0           XOR2x2_ASAP7_75t_SL            42.3      9.3     37.6
    c0_o7        late   spare_g02_xor2x2_1           XOR2x2_ASAP7_75t_SL            42.9      9.3     36.0
    c1_a0        early  spare_g04_nor2x2_0           NOR2x2_ASAP7_75t_SL            71.9      9.3      6.6
    c1_t1        early  spare_g18_nor2x2_0           NOR2x2_ASAP7_75t_SL            71.9     41.2     33.6
    c1_x1        early  spare_g18_xor2x2_0           XOR2x2_ASAP7_75t_SL            73.8     41.2     35.6
    c1_k2n       early  spare_g11_aoi21x1_0          AOI21x1_ASAP7_75t_SL           72.4     25.2     15.4
    c1_x2        early  spare_g10_xor2x2_1           XOR2x2_ASAP7_75t_SL            58.9     25.2     21.2
    c1_rn        early  spare_g09_xor2x2_0           XOR2x2_ASAP7_75t_SL            42.3     25.2     31.9
    c1_g         early  spare_g09_nor2x2_0           NOR2x2_ASAP7_75t_SL            40.3     25.2     27.9
    c1_gn        early  spare_g13_invx2_0            INVx2_ASAP7_75t_SL            102.6     25.2     58.4
    c1_p01n      late   spare_g11_nand2x2_0          NAND2x2_ASAP7_75t_SL           71.0     25.2     28.5
    c1_p23n      late   spare_g13_nand2x2_0          NAND2x2_ASAP7_75t_SL          103.6     25.2     48.5
    c1_p45n      late   spare_g04_nand2x1_0          NAND2x1_ASAP7_75t_SL           70.6      9.3     14.2
    c1_d4n       late   spare_g11_invx2_0            INVx2_ASAP7_75t_SL             70.0     25.2     30.9
    c1_p45       late   spare_g05_invx1_1            INVx1_ASAP7_75t_SL             86.4      9.3     14.4
    c1_p03       late   spare_g12_nor2x2_0           NOR2x2_ASAP7_75t_SL            88.5     25.2     34.1
    c1_q46n      late   spare_g05_nand2x1_0          NAND2x1_ASAP7_75t_SL           87.2      9.3     14.3
    c1_c1n       late   spare_g11_nand2x1_0          NAND2x1_ASAP7_75t_SL           70.6     25.2     27.5
    c1_c2        late   spare_g13_nor2x1_0           NOR2x1_ASAP7_75t_SL           104.0     25.2     50.5
    c1_c3n       late   spare_g13_nand2x1_0          NAND2x1_ASAP7_75t_SL          103.1     25.2     49.4
    c1_c4n       late   spare_g18_nand2x2_0          NAND2x2_ASAP7_75t_SL           71.0     41.2     39.9
    c1_c5        late   spare_g18_nor2x1_0           NOR2x1_ASAP7_75t_SL            71.4     41.2     45.7
    c1_c6        late   spare_g05_nor2x1_0           NOR2x1_ASAP7_75t_SL            88.0      9.3     16.1
    c1_c7        late   spare_g06_nor2x2_0           NOR2x2_ASAP7_75t_SL           104.4      9.3     31.8
    c1_o0        late   spare_g04_xor2x2_1           XOR2x2_ASAP7_75t_SL            74.4      9.3      7.8
    c1_o1        late   spare_g11_xnor2x2_0          XNOR2x2_ASAP7_75t_SL           75.0     25.2     26.4
    c1_o2        late   spare_g13_xor2x2_0           XOR2x2_ASAP7_75t_SL           106.4     25.2     53.1
    c1_o3        late   spare_g12_xnor2x2_1          XNOR2x2_ASAP7_75t_SL           92.2     25.2     35.1
    c1_o4        late   spare_g04_xnor2x2_1          XNOR2x2_ASAP7_75t_SL           75.6      9.3     10.1
    c1_o5        late   spare_g18_xor2x2_1           XOR2x2_ASAP7_75t_SL            74.4     41.2     42.3
    c1_o6        late   spare_g05_xor2x2_0           XOR2x2_ASAP7_75t_SL            90.4      9.3     17.4
    c1_o7        late   spare_g06_xor2x2_0           XOR2x2_ASAP7_75t_SL           106.4      9.3     32.8
    c2_a0        early  spare_g11_nor2x2_0           NOR2x2_ASAP7_75t_SL            71.9     25.2      8.5
    c2_t1        early  spare_g17_nor2x1_0           NOR2x1_ASAP7_75t_SL            55.9     41.2     45.7
    c2_x1        early  spare_g17_xor2x2_0           XOR2x2_ASAP7_75t_SL            58.3     41.2     43.3
    c2_k2n       early  spare_g17_aoi21x1_0          AOI21x1_ASAP7_75t_SL           56.9     41.2     43.0
    c2_x2        early  spare_g11_xor2x2_0           XOR2x2_ASAP7_75t_SL            73.8     25.2     12.8
    c2_rn        early  spare_g16_xor2x2_1           XOR2x2_ASAP7_75t_SL            42.9     41.2     50.5
    c2_g         early  spare_g15_nor2x2_0           NOR2x2_ASAP7_75t_SL            22.0     41.2     62.2
    c2_gn        early  spare_g06_invx2_0            INVx2_ASAP7_75t_SL            102.6      9.3     36.6
    c2_p01n      late   spare_g19_nand2x1_0          NAND2x1_ASAP7_75t_SL           87.2     41.2     40.3
    c2_p23n      late   spare_g06_nand2x1_0          NAND2x1_ASAP7_75t_SL          103.1      9.3     21.4
    c2_p45n      late   spare_g20_nand2x1_0          NAND2x1_ASAP7_75t_SL          103.1     41.2     53.6
    c2_d4n       late   spare_g19_invx2_0            INVx2_ASAP7_75t_SL             86.6     41.2     40.7
    c2_p45       late   spare_g22_invx2_0            INVx2_ASAP7_75t_SL            105.4     57.4     70.8
    c2_p03       late   spare_g20_nor2x1_0           NOR2x1_ASAP7_75t_SL           104.0     41.2     55.6
    c2_q46n      late   spare_g22_nand2x1_0          NAND2x1_ASAP7_75t_SL          105.9     57.4     70.0
    c2_c1n       late   spare_g18_nand2x1_0          NAND2x1_ASAP7_75t_SL           70.6     41.2     51.9
    c2_c2        late   spare_g06_nor2x1_0           NOR2x1_ASAP7_75t_SL           104.0      9.3     23.5
    c2_c3n       late   spare_g06_nand2x2_0          NAND2x2_ASAP7_75t_SL          103.6      9.3     22.2
    c2_c4n       late   spare_g22_nand2x2_0          NAND2x2_ASAP7_75t_SL          106.3     57.4     84.2
    c2_c5        late   spare_g19_nor2x1_0           NOR2x1_ASAP7_75t_SL            88.0     41.2     39.3
    c2_c6        late   spare_g20_nor2x2_0           NOR2x2_ASAP7_75t_SL           104.4     41.2     53.6
    c2_c7        late   spare_g22_nor2x1_0           NOR2x1_ASAP7_75t_SL           106.8     57.4     71.2
    c2_o0        late   spare_g19_xor2x2_1           XOR2x2_ASAP7_75t_SL            91.0     41.2     45.0
    c2_o1        late   spare_g18_xnor2x2_1          XNOR2x2_ASAP7_75t_SL           75.6     41.2     51.5
    c2_o2        late   spare_g06_xor2x2_1           XOR2x2_ASAP7_75t_SL           107.0      9.3     25.7
    c2_o3        late   spare_g05_xnor2x2_1          XNOR2x2_ASAP7_75t_SL           92.2      9.3      9.7
    c2_o4        late   spare_g19_xnor2x2_0          XNOR2x2_ASAP7_75t_SL           91.6     41.2     41.0
    c2_o5        late   spare_g19_xor2x2_0           XOR2x2_ASAP7_75t_SL            90.4     41.2     42.5
    c2_o6        late   spare_g20_xor2x2_0           XOR2x2_ASAP7_75t_SL           106.4     41.2     54.2
    c2_o7        late   spare_g13_xor2x2_1           XOR2x2_ASAP7_75t_SL           107.0     25.2     38.5
    c3_a0        early  spare_g10_nor2x2_0           NOR2x2_ASAP7_75t_SL            56.4     25.2     24.2
    c3_t1        early  spare_g16_nor2x2_0           NOR2x2_ASAP7_75t_SL            40.3     41.2     56.9
    c3_x1        early  spare_g16_xor2x2_0           XOR2x2_ASAP7_75t_SL            42.3     41.2     55.0
    c3_k2n       early  spare_g09_aoi21x1_0          AOI21x1_ASAP7_75t_SL           40.8     25.2     40.3
    c3_x2        early  spare_g11_xor2x2_1           XOR2x2_ASAP7_75t_SL            74.4     25.2      8.6
    c3_rn        early  spare_g08_xor2x2_1           XOR2x2_ASAP7_75t_SL            24.5     25.2     51.1
    c3_g         early  spare_g08_nor2x2_0           NOR2x2_ASAP7_75t_SL            22.0     25.2     46.3
    c3_gn        early  spare_g12_invx2_0            INVx2_ASAP7_75t_SL             86.6     25.2     31.8
    c3_p01n      late   spare_g19_nand2x2_0          NAND2x2_ASAP7_75t_SL           87.6     41.2     36.2
    c3_p23n      late   spare_g12_nand2x2_0          NAND2x2_ASAP7_75t_SL           87.6     25.2     22.4
    c3_p45n      late   spare_g05_nand2x2_0          NAND2x2_ASAP7_75t_SL           87.6      9.3      5.3
    c3_d4n       late   spare_g05_invx2_0            INVx2_ASAP7_75t_SL             86.6      9.3      6.2
    c3_p45       late   spare_g10_invx2_0            INVx2_ASAP7_75t_SL             54.5     25.2     54.1
    c3_p03       late   spare_g19_nor2x2_0           NOR2x2_ASAP7_75t_SL            88.5     41.2     36.4
    c3_q46n      late   spare_g10_nand2x2_0          NAND2x2_ASAP7_75t_SL           55.5     25.2     52.9
    c3_c1n       late   spare_g20_nand2x2_0          NAND2x2_ASAP7_75t_SL          103.6     41.2     50.5
    c3_c2        late   spare_g12_nor2x1_0           NOR2x1_ASAP7_75t_SL            88.0     25.2     21.5
    c3_c3n       late   spare_g12_nand2x1_0          NAND2x1_ASAP7_75t_SL           87.2     25.2     22.6
    c3_c4n       late   spare_g17_nand2x2_0          NAND2x2_ASAP7_75t_SL           55.5     41.2     58.1
    c3_c5        late   spare_g05_nor2x2_0           NOR2x2_ASAP7_75t_SL            88.5      9.3      4.9
    c3_c6        late   spare_g17_nor2x2_0           NOR2x2_ASAP7_75t_SL            56.4     41.2     68.6
    c3_c7        late   spare_g11_nor2x1_0           NOR2x1_ASAP7_75t_SL            71.4     25.2     37.2
    c3_o0        late   spare_g20_xor2x2_1           XOR2x2_ASAP7_75t_SL           107.0     41.2     54.2
    c3_o1        late   spare_g19_xnor2x2_1          XNOR2x2_ASAP7_75t_SL           92.2     41.2     37.3
    c3_o2        late   spare_g12_xor2x2_1           XOR2x2_ASAP7_75t_SL            91.0     25.2     20.6
    c3_o3        late   spare_g12_xnor2x2_0          XNOR2x2_ASAP7_75t_SL           91.6     25.2     21.9
    c3_o4        late   spare_g05_xnor2x2_0          XNOR2x2_ASAP7_75t_SL           91.6      9.3      4.5
    c3_o5        late   spare_g05_xor2x2_1           XOR2x2_ASAP7_75t_SL            91.0      9.3      3.7
    c3_o6        late   spare_g17_xor2x2_1           XOR2x2_ASAP7_75t_SL            58.9     41.2     66.0
    c3_o7        late   spare_g12_xor2x2_0           XOR2x2_ASAP7_75t_SL            90.4     25.2     18.3
