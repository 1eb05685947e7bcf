Compact derivative sign-off
===========================

Run compact-record is ``signoff run signoff/fex_compact.toml --record`` on the
derivative's timing ECO database (build/grade_compact, commit f60fd67 with the
make and CI changes of the next commit, which do not touch the layout). It
gave SIGNOFF PASS with 28 groups passed and wrote the fex_compact rows of
runs/signoff.csv. It is not a release run. ``make -k GRADE=compact
grade-checks`` passed on the same database.

.. code-block:: text

   PASS  size         2 of 2 items passed, 94 s
   PASS  bench        15 of 15 items passed, 119 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  rtl          6 of 6 items passed, 631 s
   PASS  gatesim      22 of 22 items passed, 790 s
   PASS  slack        45 of 45 items passed, 899 s
   PASS  lvs          7 of 7 items passed, 1023 s
   PASS  power        4 of 4 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 1810 s
   PASS  ir           2 of 2 items passed, 1873 s
   PASS  routing      6 of 6 items passed, 1886 s
   PASS  exceptions   3 of 3 items passed, 2011 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fex_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ==================  ===============
Figure                   Compact derivative  Release 1.1
=======================  ==================  ===============
Die area (um2)           75,092.1            83,566.7
Setup slack at SS (ns)   0.093               see README
Hold slack (ns)          0.000433            see README
Power at 900 MHz (mW)    131.6               131.8
Worst IR drop, VDD       5.91 mV (0.94%)
Worst IR drop, VSS       5.29 mV (0.84%)
Exceptions (endpoints)   16 (7,624)
=======================  ==================  ===============

Hold slack is 0.4 ps, which passes but leaves no margin. The IR figures are
estimates, because the memories' power is only what their views state. The
IR map of the derivative, the worst paths of each class and the layout
picture are not yet recorded.
