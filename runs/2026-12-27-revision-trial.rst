Revision trial on the release 1.4 base
======================================

Before the release 1.4 base was frozen we set the revision field to 0x03 with the top's metal ECO stage. The aim was
to see that the new base accepts a metal change to the top alone. The trial ran on a scratch copy of the base's final
build at commit ``450ea3d`` (both levels, at 833 ps), and it was judged by the sign-off command's frozen, equiv and
rtl checks at the top. The patch, the configuration and all outputs stayed in the scratch build folder, and nothing of the revision ships.

The change
----------

The RTL patch (``revision_03.patch`` in the scratch folder) was given to ``make eco-src`` as the only entry in
``ECO_PATCHES``::

    -  localparam logic [7:0] VALUE = 8'h02;
    +  localparam logic [7:0] VALUE = 8'h03;

The base's wrapper holds revision 2, so only bit 0 changes. ``ECO_CHANGE_fmu_part`` was empty, and the top's change
was the base's eco/fmu_revision.tcl.

The machinery on the new base
-----------------------------

Nothing failed, and no project file was changed. The worktree has no commits of its own.

Release 1.4 added a threshold voltage swap stage between the top's ECO stage and its final stage. A revision's metal
stage starts from the base's final database, which already holds the swapped cells. Its final stage reads the
revision's own ECO database through ``FINAL_SOURCE``, as its log shows::

    read build/fmu/final/final.odb generated-by: laypnr ...        (eco/metal_eco.log, line 48)
    read build/eco/fmu/eco/eco.odb generated-by: laypnr ...        (final/finish.log, line 64)

The swap is therefore neither lost nor run again. The frozen check confirms this, with 0 cells resized.

Starting from the base
----------------------

On the copy, ``make -n gds-top views-top`` listed every stage of both levels. The cause is file dates, not content, as
it was on release 1.3. We recomputed the 25 stage stamps of both levels from the checkout's files, and all 25 equal the
stored ones. There are two more stamps than on release 1.3 because of the two vt_swap stages. The scratch script
``trial/stamps.sh`` evaluates the stamp sums that ``make -n`` prints. To see that it can fail, we wrote a wrong value
into the top's vt_swap stamp for one run and then restored it. That run reported 1 differing stamp and exited 1.

Every make call then named 39 files of the base as old files with ``make -o``: the two synthesized netlists, the 25
stamps, both GDS, both final pictures and the abstract and three timing views of each level (``trial/old.sh``).
``make -n gds-top views-top`` then reads "Nothing to be done" for both targets, before the trial and again after it.

Results
-------

The metal stage moved bit 0 from its tie-low cell to its tie-high cell and routed that one net again. The router
left 0 markers (eco/metal_eco.log, eco/revision_ties.rpt)::

    nets routed again: 1
    router markers after the metal: 0
    bit 0 moves from u_core_regs.u_revision.g_bit\[0\].u_low to u_core_regs.u_revision.g_bit\[0\].u_high (net u_core_regs.u_revision.revision\[0\])

The revision's final netlist differs from the base's in two lines, which are the outputs of bit 0's pair. We read
the tie cell that drives each revision wire in both final netlists. Bits 7 to 0 read TIELO six times, then TIEHI,
TIELO in the base (0x02) and TIEHI, TIEHI in the revision (0x03). The freed tie-low cell keeps an open net, like the
base's free cells.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision
   * - revision field (ID)
     - 0x02 (0x464D5502)
     - 0x03 (0x464D5503)
   * - cells added, removed, resized, moved (frozen check)
     -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 1
   * - worst setup, slow corner (final.rpt lines 172 and 266, 833 ps)
     - +10.1 ps
     - +10.1 ps
   * - worst hold, fast corner (final.rpt lines 173 and 396)
     - +6.2 ps
     - +6.2 ps
   * - top abstract and slow, typical and fast timing views
     -
     - byte for byte equal to the base's
   * - masks that differ from the base
     -
     - M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0)

The revision's final.rpt is byte for byte the base's. In the SPEF, 20 of 32,041 nets changed their total
capacitance: the rerouted revision net and its neighbours. The largest change is 0.010 fF, on the revision net itself.
No timing figure in the report moved.

Sign-off
--------

``fmu_trial.toml`` in the scratch folder is a copy of signoff/fmu.toml with three changes. It names the revision's RTL
copy (``build/eco/src/design.json``) and the revision's synthesized netlist, DEF and GDS. It keeps the ``fmu_part``
macro on the base's views and GDS. It adds a ``[frozen]`` table against the base's final DEF with ports, placement,
base layers, clock tree, pins, pin order and outline. The run used
``signoff run fmu_trial.toml -j 4 --only frozen,equiv,rtl --out so-trial``::

    PASS  equiv        6 of 6 items passed, 67 s
    PASS  rtl          6 of 6 items passed, 76 s
    PASS  frozen       7 of 7 items passed, 152 s
    SIGNOFF PARTIAL fmu_trial (not signed off): 3 passed; not run: lock, design, bench, ...

In so-trial/report.json, equiv and rtl each prove 291 of 291 outputs, 6,179 of 6,179 registers' next states and 1,568
of 1,568 macro inputs equal. Both ran with ``scan_en`` at 0 and with the 78 scan outputs left out. The rtl check read
the patched copy under ``build/eco/src/rtl``. Every frozen item reads 0 changes.

The mask XOR of the top, flattened from the top cell (``make eco-masks``, build/eco/checks/masks/fmu.log)::

    layer     name                     base   revision      xor    xor um2  texts
    20/0      M2 drawing            2939047    2939047        9     0.0099      0
    21/0      V1 drawing           10201776   10201776        2     0.0006      0
    25/0      V2 drawing            1162438    1162438        4     0.0013      0
    30/0      M3 drawing            2267142    2267142        6     0.0256      0
    fmu masks: PASS, 4 layers differ, all of them metal or via

The mask check's own case was rejected as it must be (``7/0 differs`` in case.log). On release 1.3 the same net was
rerouted on M2 and V1 only, and this time it also used V2 and M3. Both are metal masks.

The base's GDS still equal signoff/base_gds.sha256 after the trial (fmu_part ``eefef5d3...``, fmu ``62afa7bc...``).
The revision's top GDS is ``565a4e06...``.

Time
----

On 4 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - eco-src
     - 2 s
   * - eco-top (metal stage 11 s, final stage 45 s)
     - 59 s
   * - gds-top-eco
     - 155 s
   * - views-top-eco
     - 14 s
   * - synth-top-eco
     - 12 s
   * - sign-off, frozen, equiv and rtl (4.1 GB)
     - 157 s
   * - eco-masks (3.5 GB)
     - 518 s

What was not run
----------------

- Only the three checks above ran, so the revision is not signed off. Slack, electrical, DRC, LVS, power, IR, the
  levels check and the function checks did not run. The bench on the RTL copy would fail, because the model and bench
  expect revision 0x02 and the trial has no bench patch.
- The sign-off copy keeps signoff/fmu.toml's 909 ps modes. None of the three checks depends on the period. No run was
  made at 833 ps.
- ``make checks-eco`` and ``make handoff-eco`` did not run.
- The partition has no revision, and nothing of it was built or run.
- ``make check-base-gds`` did not run as a target. Instead, the two base GDS were compared with signoff/base_gds.sha256
  by hand, and both match.
