Partition whole sign-off
========================

``signoff run signoff/fmu_part.toml --record`` on the routed partition, once the bench's macro-access check was
complete and the partition-select bits were listed as unread inputs. The layout is the one of the partition's route
record.

::

  PASS  structure    7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  drc          3 of 3 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.82271 % (at most 0.5), 5.76 mV at g_slot[2].g_half[0].u_sram.u_macro (61.392, 71.904)
          fail drop/VSS: 0.89271 % (at most 0.5), 6.25 mV at g_slot[0].g_half[1].u_sram.u_macro (30.312, 71.52)
  figures: power_mw=65.314 setup_slack_ns=0.036447 hold_slack_ns=0.005885
  SIGNOFF FAIL fmu_part (not signed off): 26 passed; failed: ir

=============== ========================== ==========================
check           first whole run            this run
=============== ========================== ==========================
structure       4 unread inputs unlisted   pass
bench, gatesim  every run stopped          pass
mutants         24 of 30                   26 of 30, 17 of 20
ir              no figure                  0.82% VDD, 0.89% VSS
=============== ========================== ==========================

Every check but ``ir`` passes. The worst drop sits at register files in the north row. The drop map itself has not
been read yet. Each macro draws 1.5 mW (2.1 mA at 0.7 V) through its M4 pins, and the partition is fed only over its
M6 strap pins, so the straps over the macro row and their vias down to M4 are the likely cause. The drop is open in
signoff/pending. The next step is to read the map, strengthen the grid over the macro row where it shows the drop,
and judge that by the ir check alone before the top is rebuilt on the new partition.
