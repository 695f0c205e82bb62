Revision trial on the release 1.3 base
======================================

Before the release 1.3 base is frozen we set the revision field to 0x03 by the top's metal ECO stage, to see that the
new base takes a metal change of the top alone. The trial ran on a scratch copy of the base's final build (both levels,
at 833 ps) and was judged by the sign-off command's frozen, equiv and rtl checks at the top. Its patch and
configuration stayed in the scratch build folder, and nothing of the revision ships.

The change
----------

The RTL patch, given to ``make eco-src`` alone through ``ECO_PATCHES``::

    -  localparam logic [7:0] VALUE = 8'h02;
    +  localparam logic [7:0] VALUE = 8'h03;

The base's RTL already holds revision 2, so only bit 0 changes. There is no partition change list, and the top's
change is the base's eco/fmu_revision.tcl, which reads the patched wrapper.

What the machinery lacked
-------------------------

The top's revision stages read the partition's views from the revised partition's build folder, and the top's GDS
took the revised partition's GDS. A revision of the top alone has no revised partition, so ``make eco-top`` would
first have tried to build one from an empty change list. The top's stages, GDS and views now read the base's
partition when ``ECO_CHANGE_fmu_part`` is empty (commit ``1de74b9``). The revision's own checks, the mask XOR and the
revision's hand-off got the same choice (commit ``381a99c``): they read the base partition's netlist, parasitics,
views, GDS and sign-off run, and ``make eco-masks`` then compares the top alone, whose GDS holds the partition. Its
case adds a gate shape to the base partition's GDS in memory, which it must reject, and it did::

    fmu_part masks: FAIL: layers outside the metal revision differ: 7/0 (Gate drawing)
    the mask check rejects tests/cases/eco_masks_gate_shape.txt: 7/0 differs

Starting from the base
----------------------

``make -n gds-top views-top`` on the copy listed every stage of both levels. The cause is dates, not content. The
checkout is newer than the copied build, so the synthesized netlists, the GDS and the views (which follow their
inputs by date) are older than their scripts, and ``make -n`` cannot tell that a content stamp will stay unchanged,
so it lists every stage behind one. We recomputed each of the 23 stage stamps of both levels from the checkout's
files, and all equal the stored ones. Every call then named the base's synthesized netlists, stamps, GDS, views and
picture as old files (``make -o``), and ``make -n gds-top views-top`` with them reads "Nothing to be done".

Results
-------

The stage moved bit 0 from its TIELO cell to its TIEHI cell and routed that one net again, with 0 router markers::

    bit 0 moves from u_core_regs.u_revision.g_bit\[0\].u_low to u_core_regs.u_revision.g_bit\[0\].u_high (net u_core_regs.u_revision.revision\[0\])
    nets routed again: 1
    router markers after the metal: 0

The revision's final netlist differs from the base's in two lines, the outputs of bit 0's pair. Read from the tie
cells on the revision wires, bits 7 to 0 come from TIELO, TIELO, TIELO, TIELO, TIELO, TIELO, TIEHI and TIEHI, which is
0x03, and the freed TIELO keeps an open net as the base's free cells do.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision
   * - revision field (ID)
     - 0x02 (0x464D5502)
     - 0x03 (0x464D5503)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 1
   * - worst setup, slow corner (final stage's report, 833 ps)
     - +6.8 ps
     - +6.8 ps
   * - worst hold (final stage's report)
     - +9.7 ps
     - +9.7 ps
   * - masks that differ from the base
     -
     - M2 (20/0) and V1 (21/0)

The final stage's report is the base's to the line. The top's abstract is unchanged, and its timing views moved by
0.03 ps at most, on one arc group (``reg_rdata[26]`` from ``clk_reg``).

Sign-off
--------

A copy of signoff/fmu.toml named the revision's RTL copy, synthesized netlist, DEF and GDS, kept the ``fmu_part``
macro on the base's views and GDS, and added a ``[frozen]`` table against the base's final DEF with ports,
placement, base layers, clock tree, pins, pin order and outline, as release 1.2's revision configuration had. It ran
with ``--only frozen,equiv,rtl`` and ``-j 4``::

    PASS  equiv        6 of 6 items passed, 38 s
    PASS  rtl          6 of 6 items passed, 58 s
    PASS  frozen       7 of 7 items passed, 118 s
    SIGNOFF PARTIAL fmu_trial (not signed off): 3 passed; not run: lock, design, bench, ...

The equiv and rtl items read 291 of 291 outputs and 6179 of 6179 registers' next states proved equal, both with
``scan_en`` at 0 and the 78 scan outputs left out. Every frozen item read 0 changes.

The mask XOR of the top, flattened from the top cell::

    layer     name                     base   revision      xor    xor um2  texts
    20/0      M2 drawing            3128850    3128851        4     0.0121      0
    21/0      V1 drawing           10769778   10769778        2     0.0006      0
    fmu masks: PASS, 2 layers differ, all of them metal or via

Time
----

On 4 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - eco-src
     - 3 s
   * - eco-top (metal stage 10 s, final stage 40 s)
     - 53 s
   * - gds-top-eco
     - 177 s
   * - views-top-eco
     - 11 s
   * - synth-top-eco
     - 8 s
   * - sign-off, frozen, equiv and rtl
     - 122 s
   * - eco-masks (3.4 GB)
     - 403 s

What was not run
----------------

- Only the three checks above ran, so the revision is not signed off. Slack, electrical, DRC, LVS, power, IR, the
  levels check and the function checks were not run. The bench on the RTL copy would fail, since the model and bench
  expect revision 0x02 and the trial has no bench patch.
- ``make checks-eco`` and ``make handoff-eco`` were not run. Their choice of the base partition was read from make's
  variables only.
- The partition has no revision, and nothing of it was built or run.
- signoff/base_gds.sha256 still holds release 1.2's base, which the new base's GDS do not equal, so ``make
  check-base-gds`` was not run.

Repeated on the frozen base
---------------------------

The trial above ran on an earlier layout at 833 ps (the partition synthesized from RVT and LVT, before the top's
early-sink balance). It was repeated with the same patch and configuration on a copy of the base that the closing run
rebuilds to the recorded GDS (commit ``d5b2a13``, signoff/base_gds.sha256), with the same result:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 43 s
   PASS  rtl          6 of 6 items passed, 56 s
   PASS  frozen       7 of 7 items passed, 123 s

Every frozen item read 0 changes, equiv and rtl proved 291 of 291 outputs and 6,179 of 6,179 registers, the stage
routed 1 net again and the router left 0 markers. The mask XOR was not repeated.
