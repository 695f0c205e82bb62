Trial metal change on the base
==============================

Before the base is frozen we made a second metal revision, one that does not ship, to see that both levels take a
change other than the rounded resolve. The trial ran on a scratch copy of the base's build at commit ``c02c84b`` with
the project's own ECO stages, and was judged by the sign-off command's frozen, equiv, rtl, slack and electrical
checks. Nothing of the trial but this record is committed.

The change
----------

- The revision field reads 0xFE, every bit inverted, so the ID reads 0x464D55FE.
- The P2 register of the merge loop loads the set colour's red channel plus one (mod 256), in both of its copies
  (``p2_set_color[7:0]`` and ``p2_blend_color[7:0]``).

The BIST and the occupancy have no register of eight bits or more (the BIST address has 7, a pixel count 3), and the
merge and the plane match are combinational, so the increment went onto a register of the merge pipeline. We timed
the candidates on the base's final database with its extracted parasitics and propagated clocks. The paths into
``p1_z_low``, ``p2_record_factor``, ``rd_gradient_sum`` and ``p2_set_factor`` have 32 to 70 ps of slack at the slow
corner, which cannot take five spare gates at 40 to 60 ps each. The tolerance bias (``rd_tol_bias``, +685 ps) has 16
bits, so an 8-bit increment there would be only its low byte. The red channel's D nets come from ``p1_set`` through
one inverter, with +678 ps at the slow corner and +19 ps of hold. Each of these inverters drives only the two copies, so the new gates load no
other base path, and the registers' outputs, which start the colour loop's blend, keep their wires.

The RTL patch, applied alone to the source copy::

    -    p2_set_color       <= p1_set[COLOR_LSB +: COLOR_W];
    -    p2_blend_color     <= p1_set[COLOR_LSB +: COLOR_W];
    +    p2_set_color       <= {p1_set[COLOR_LSB + 8 +: COLOR_W - 8], p1_set[COLOR_LSB +: 8] + 8'd1};
    +    p2_blend_color     <= {p1_set[COLOR_LSB + 8 +: COLOR_W - 8], p1_set[COLOR_LSB +: 8] + 8'd1};
    ...
    -  localparam logic [7:0] VALUE = 8'h01;
    +  localparam logic [7:0] VALUE = 8'hFE;

The partition's change list reads the old D nets and builds the carries from pairs of bits, as the rounding change
does. Its 21 gates were checked against all 256 values before the run. In short::

    eco_cell $NAND2 inc_p01n [list A $d0 B $d1 Y inc_p01n]
    eco_cell $NOR2  inc_c4   [list A inc_p01n B inc_p23n Y inc_c4]
    eco_cell $INV   inc_c4n  [list A inc_c4 Y inc_c4n]
    eco_cell $NOR2  inc_c7   [list A inc_c4n B inc_q46n Y inc_c7]
    eco_cell $XOR2  inc_o7   [list A $d7 B inc_c7 Y inc_o7]
    ...
    eco_rewire p2_set_color\[$bit\] D inc_o$bit
    eco_rewire p2_blend_color\[$bit\] D inc_o$bit

Here ``d0`` to ``d7`` are ``d:p2_set_color[0]`` to ``[7]``, which the two copies share. The top's change is
the base's revision list, which reads the patched wrapper.

Making the trial
----------------

The stages ran on 4 threads with ``ECO_PATCHES`` set to the trial's patch and ``ECO_CHANGE_fmu_part`` to its change
list. ``make eco-src`` applied that patch alone, and the source copy's resolve kept the base's floor. The stages
needed no change.

.. list-table::
   :header-rows: 1

   * - targets
     - time
   * - eco-src
     - 2 s
   * - eco-part
     - 8 s
   * - gds-part-eco views-part-eco synth-part-eco
     - 33 s
   * - eco-top gds-top-eco views-top-eco synth-top-eco
     - 258 s

Note that ``ECO_PATCHES`` must be given to every later call as well. The source copy's stamp holds the patch list,
so a call without it applies ``eco/*.patch`` again, and the top's stage and the revision's synthesis then read the shipped
RTL. The base's files in the scratch copy were older than the checkout's sources, so every call also named them as
old files (``make -o``), after ``make -n`` had shown that the base's stages would otherwise run again.

The partition's stage bound the 21 gates in three spare groups, 4 to 30 um from the logic that they join. The greedy
binding and two passes of wire refinement were enough. The timing refinement read +457 ps on placement estimates and
made no move. The router rerouted 32 nets (the 8 old D nets, 21 new nets and three groups' tie nets) and left 0
markers.

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - groups
   * - XOR2x2, XNOR2x2
     - 6, 1
     - g05, g06, g12
   * - NAND2x2, NAND2x1
     - 2, 2
     - g05, g06, g12
   * - NOR2x2, NOR2x1
     - 2, 3
     - g05, g06, g12
   * - INVx2, INVx1
     - 3, 2
     - g05, g06, g12

At the top the stage moved all eight revision bits to the other cell of their pairs and rerouted their 8 nets with
0 markers.

Changed paths
-------------

From the stage's changed-path report (extracted, build/eco/fmu_part/final/changed_paths.rpt). The worst setup path
runs through five spare gates::

   Startpoint: p1_set[96]$_DFF_P_
   Endpoint: p2_set_color[7]$_DFF_P_
     3    4.9   46.2   34.5  369.2 ^ spare_g05_nand2x2_0/Y (NAND2x2_ASAP7_75t_SL)
     3    8.3   93.9   53.0  454.1 ^ spare_g06_invx1_1/Y (INVx1_ASAP7_75t_SL)
     2    4.6   32.0   48.6  532.3 ^ spare_g12_xor2x2_1/Y (XOR2x2_ASAP7_75t_SL)
                             477.6   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - trial
   * - worst setup into the red channel's 16 registers, slow
     - +678.0 ps
     - +477.6 ps (``p2_set_color[7]``)
   * - worst hold into them, over the corners
     - +19.3 ps
     - +41.3 ps (``p2_set_color[3]``, fast)
   * - partition setup, slow (sign-off)
     - +31.0 ps
     - +31.0 ps
   * - partition hold, fast (sign-off)
     - +7.9 ps
     - +7.9 ps
   * - partition's final report (router's timer), setup slow and hold fast
     - +24.0, +6.8 ps
     - +24.0, +6.8 ps

The base column of the first two rows comes from the same timer on the base's final database, and the sign-off rows
from the sign-off command's slack check alone on the base's layout. The top's final report
is the same as the base's to the line.

Sign-off
--------

Both runs used copies of the revision's sign-off configurations, with ``--only frozen,equiv,rtl,slack,electrical``
and ``-j 4``. The partition ran into build/signoff/fmu_part_eco, which the top's configuration names as the
partition's report::

    PASS  frozen       7 of 7 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 84 s
    FAIL  electrical   11 of 13 items passed, 137 s
            fail slew/func/SS: 3 pins over; worst hold4199/Y 0.4694 ns (at most 0.32), hold3985/Y 0.4034 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst hold4199/Y 0.4694 ns (at most 0.32), hold3985/Y 0.4034 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 138 s
    PASS  rtl          7 of 7 items passed, 314 s
            note: not a full proof: 600 of 11257 compare points rest on 20000 random cycles (p1_weight[1], ...)
    SIGNOFF FAIL fmu_part_eco (not signed off): 4 passed; failed: electrical

    PASS  equiv        6 of 6 items passed, 42 s
    PASS  rtl          6 of 6 items passed, 63 s
    PASS  frozen       7 of 7 items passed, 126 s
    PASS  electrical   13 of 13 items passed, 254 s
    PASS  slack        45 of 45 items passed, 254 s
    SIGNOFF PARTIAL fmu_eco (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 8, 0, 0
   * - nets rerouted
     - 32
     - 8
   * - setup, slow and fast
     - +31.0, +234.3 ps
     - +31.7, +230.0 ps
   * - hold, slow and fast
     - +27.1, +7.9 ps
     - +15.4, +8.8 ps

The red channel's registers are among the partition's proved points, not among the 600 left to random cycles. To
see that the change is visible, the trial's partition layout was also checked against the base's RTL (rtl alone),
which failed as it must::

    fail registers: 16 of 3351 registers' next states differ from the RTL: p2_blend_color[0], p2_blend_color[1],
    p2_blend_color[2], p2_blend_color[3], p2_blend_color[4] and 11 more

The top's 8 removed cells are the freed tie cells. All 16 cells of the revision field stay placed in the top's DEF
and in its netlist, where the freed ones have an open output, and the frozen check's placement and base layers read 0
changes.

What failed or was not checked
------------------------------

- The partition's electrical check fails on the base, not on the change. Three RVT delay cells
  (``hold4199``, ``hold3985``, ``hold3984``, HB1xp67) sit at about (47, 33) um and drive ``wdata_in`` bits 19, 18 and
  15 of ``g_slot[3].g_half[1]``'s register file at (94, 67) um, on nets of 17 to 21 fF. Their slews at the slow
  corner are 0.40 to 0.47 ns against 0.32 ns. The same check on the base's own layout fails with the same three pins
  and figures, and the base's final report lists them under max slew. They were added by the partition's hold
  repair, and no later repair mended their slew. The base needs that repair before it is frozen.
- Only the five checks above ran. The bench, coverage, mutants, gate-level simulation, DRC, LVS, power, IR and the
  levels check were not run, and the bench would fail, since its model knows neither change.
- The top's run read a partition report whose verdict is FAIL, and judges the top by the partition's views, not flat.
- Neither level's figures are recorded in runs/signoff.csv, and the trial's build folders were deleted afterwards.

Faults of the base that the trial showed, and their fixes
---------------------------------------------------------

- The delay cells' slew: the partition's route stage repairs design rules once more after its power recovery (commit
  ``4dd836e``). In the base's record run the partition's electrical check then passed 13 of 13 items.
- The 8 removed cells at the top: the tie cell that gives up a revision bit now keeps an open net, as the free cell of
  each pair has in the base (commit ``13286e7``), so the revision's netlist keeps every cell.
