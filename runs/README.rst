Layout runs
===========

Each row is one run of the clock tree, routing and finishing stages on the
placed design of the main flow. Slack is in ps, over the slow and fast
corners, at the last stage reached, and is the flow's own figure except where
the stage is sign-off. For route-first, hold is the worst of all checks, the
removal of the fabric reset synchronizer in shift mode. Overflow is in
global-routing edges, DRC is the detailed router's count of markers, and area
is the design area that the flow reports, standard cells and macros together.
From grid-budget on, the area is the ``Design area`` line of the run's own
final report (stage ``6_report``, of the ECO variant where the run had an ECO
stage). n/a means that no report of that run gives the figure.

======================  ===============  =====  =====  =====  ========  =====  ==========  ==============================
Run                     Stage reached    WNS    TNS    Hold   Overflow  DRC    Area (um2)  Record
======================  ===============  =====  =====  =====  ========  =====  ==========  ==============================
cts-nearest-leaf        clock tree       n/a    n/a    n/a    n/a       n/a    45,924      `cts_macro_clocks.rst`_
cts-chain               clock tree       11.8   0      -119   n/a       n/a    n/a         `cts_macro_clocks.rst`_
cts-branch              clock tree       49.0   0      4.3    n/a       n/a    n/a         `cts_macro_clocks.rst`_
route-gate              global route     47.6   0      7.3    6         n/a    n/a         `route_channel_mouths.rst`_
route-first             sign-off         62     0      -32    0         7      46,301      `signoff_first.rst`_
route-fixes             final            86.3   0      7.4    0         7      46,318      `signoff_first.rst`_
route-ports             sign-off         79     0      -6.8   0         7      46,325      `signoff_second.rst`_
route-netnames          sign-off         57     0      -6.8   0         7      46,647      `signoff_third.rst`_
route-scan-clock        sign-off         91     0      1.5    0         7      46,686      `signoff_third.rst`_
clean-92db7fd           sign-off         57.1   0      -6.8   0         7      46,647      `signoff_clean.rst`_
trunk-hold              sign-off slack   94.1   0      -1.1   0         7      46,585      `clock_trunks.rst`_
trunk-margin            sign-off slack   43.7   0      2.1    0         7      46,984      `clock_trunks.rst`_
grid-budget             sign-off part    86.1   0      3.0    0         0      47,013      `power_grid.rst`_
closure-7b9cc7f         sign-off         79.8   0      6.5    0         0      47,419      `signoff_closure.rst`_
clock-feed              ECO              68.3   0      3.0    0         0      47,019      `signoff_closure.rst`_
clean-f6e3790           sign-off         72.3   0      6.5    0         0      n/a         `signoff_release.rst`_
release-110256a         sign-off         72.3   0      6.5    0         0      47,019      `signoff_release.rst`_
eco1-work               ECO              68.3   0      3.0    n/a       0      47,022      `eco1.rst`_
eco1-record             sign-off         72.3   0      6.5    n/a       0      47,022      `eco1.rst`_
clean-b54b822           sign-off, both   72.3   0      6.5    0         0      47,022      `signoff_eco1.rst`_
clean-f814ff5           sign-off, both   72.3   0      6.5    0         0      47,022      `signoff_eco1.rst`_
1g-first                global route     40.3   0      10.0   2         n/a    n/a         `grade_1g_layout.rst`_
1g-iterations           global route     40.3   0      10.0   2         n/a    n/a         `grade_1g_layout.rst`_
1g-density-60           global route     30.1   0      10.0   6         n/a    n/a         `grade_1g_layout.rst`_
1g-m6-grid              global route     33.5   0      10.0   1         n/a    n/a         `grade_1g_layout.rst`_
1g-export-face          global route     25.3   0      10.0   3         n/a    n/a         `grade_1g_layout.rst`_
1g-density-70           global route     40.4   0      10.0   4         n/a    n/a         `grade_1g_layout.rst`_
1g-m4-5                 global route     26.8   0      10.0   1         n/a    n/a         `grade_1g_layout.rst`_
1g-m4-0                 ECO              29.5   0      3.0    0         0      47,363      `grade_1g_layout.rst`_
signoff-1g-06922e3      sign-off         30.1   0      5.0    0         0      47,363      `signoff_1g.rst`_
record-1g-5ede794       sign-off         30.1   0      5.0    0         0      47,363      `signoff_1g.rst`_
clean-4079bcc           sign-off, all    30.1   0      5.0    0         0      47,363      `signoff_1g.rst`_
release-4079bcc         sign-off         30.1   0      5.0    0         0      47,363      `signoff_1g.rst`_
clean-8c6c7ba           sign-off, all    30.1   0      5.0    0         0      47,363      `signoff_1g.rst`_
release-8c6c7ba         sign-off         30.1   0      5.0    0         0      47,363      `signoff_1g.rst`_
compact-first           global route     42.7   0      10.0   2         n/a    n/a         `compact_layout.rst`_
compact-second          ECO              89.0   0      1.9    0         0      47,019      `compact_layout.rst`_
compact-record          sign-off         93.2   0      0.4    0         0      47,019      `signoff_compact.rst`_
compact-third           ECO              39.8   0      5.9    0         0      47,201      `compact_layout.rst`_
record-compact-458fb43  sign-off part    n/a    n/a    n/a    0         0      47,201      `compact_layout.rst`_
compact-fourth          ECO              39.8   0      5.9    0         0      47,201      `compact_layout.rst`_
record-compact-2817a1a  sign-off         47.4   0      5.3    0         0      47,201      `signoff_compact.rst`_
clean-daaaa87           sign-off, all    47.4   0      5.3    0         0      47,201      `signoff_compact.rst`_
sweep-base-1            global route     -135   n/a    10.1   0         n/a    n/a         `sweep_export_layout.rst`_
sweep-1g-1              global route     -312   n/a    10.0   1         n/a    n/a         `sweep_export_layout.rst`_
sweep-compact-1         global route     -113   n/a    n/a    n/a       n/a    n/a         `sweep_export_layout.rst`_
sweep-base-2            global route     79.7   0      10.0   1         n/a    n/a         `sweep_export_layout.rst`_
sweep-1g-2              global route     29.0   0      10.1   1         n/a    n/a         `sweep_export_layout.rst`_
sweep-compact-2         global route     82.2   0      10.1   2         n/a    n/a         `sweep_export_layout.rst`_
sweep-base-grt          global route     95.6   0      10.0   0         n/a    n/a         `sweep_export_layout.rst`_
sweep-base-3            ECO              101.5  0      1.0    0         n/a    n/a         `sweep_export_layout.rst`_
sweep-1g-3              ECO              20.3   0      1.5    0         n/a    n/a         `sweep_export_layout.rst`_
sweep-compact-3         ECO              75.8   0      6.2    0         n/a    n/a         `sweep_export_layout.rst`_
record-compact-sweep    sign-off         n/a    n/a    n/a    0         0      n/a         `sweep_export_layout.rst`_
sweep-base-4            ECO              n/a    n/a    n/a    0         n/a    n/a         `sweep_export_layout.rst`_
sweep-1g-4              ECO              n/a    n/a    n/a    0         n/a    n/a         `sweep_export_layout.rst`_
sweep-base-5            ECO              85.8   0      5.6    0         n/a    46,975      `sweep_export_layout.rst`_
sweep-1g-5              ECO              54.1   0      5.1    0         n/a    47,098      `sweep_export_layout.rst`_
sweep-compact-4         ECO              75.7   0      5.1    0         n/a    47,278      `sweep_export_layout.rst`_
record-base-sweep       sign-off         89.1   0      3.3    0         0      46,975      `sweep_export_layout.rst`_
sweep-base-6            ECO              101.6  0      7.0    0         n/a    47,016      `sweep_export_layout.rst`_
sweep-1g-6              ECO              20.3   0      6.6    0         n/a    47,114      `sweep_export_layout.rst`_
sweep-compact-5         ECO              75.9   0      6.2    0         n/a    47,344      `sweep_export_layout.rst`_
record-base-final       sign-off         105.2  0      7.0    0         0      47,016      `sweep_export_layout.rst`_
record-1g-final         sign-off         24.7   0      6.6    0         0      47,114      `sweep_export_layout.rst`_
record-compact-final    sign-off         80.9   0      5.0    0         0      47,344      `sweep_export_layout.rst`_
rate-base               ECO              70.8   0      5.1    0         n/a    46,995      `export_rate_layout.rst`_
rate-1g                 ECO              45.5   0      5.8    0         n/a    47,077      `export_rate_layout.rst`_
rate-compact            ECO              87.3   0      6.4    0         n/a    47,368      `export_rate_layout.rst`_
record-base-rate        sign-off         77.2   0      5.8    0         0      46,995      `export_rate_layout.rst`_
record-1g-rate          sign-off         50.8   0      7.4    0         0      47,077      `export_rate_layout.rst`_
record-compact-rate     sign-off         93.6   0      4.3    0         0      47,368      `export_rate_layout.rst`_
release-compact-rate    sign-off         93.6   0      4.3    0         0      47,368      `export_rate_layout.rst`_
release-base-rate       sign-off         77.2   0      5.8    0         0      46,995      `export_rate_layout.rst`_
eco-pass                ECO              87.9   0      0.2    n/a       7      46,686      `eco.rst`_
eco-slack               sign-off slack   91.2   0      1.5    n/a       n/a    46,686      `eco.rst`_
eco-hold-removed        ECO              87.9   0      0.2    n/a       7      n/a         `eco.rst`_
eco-clock-tightened     ECO at 981 ps    0.05   0      0.25   n/a       7      n/a         `eco.rst`_
======================  ===============  =====  =====  =====  ========  =====  ==========  ==============================

The build folder of clean-f6e3790 was not kept. Its run record gives only the
standard-cell area of the sign-off placement check, 17,750 um2, which leaves
out the 28,967 um2 of macros that the design area holds, so the column stays
empty. release-110256a built the same final DEF and reports 47,019 um2, with
the same 17,750 um2 of standard cells in its sign-off placement check, and the
placement check of closure-7b9cc7f gave 18,150 um2. The damaged copies of
eco-hold-removed and eco-clock-tightened ran in a build folder that was not
kept, and their ECO reports count the cells changed but give no area.

Rows eco1-work to clean-f814ff5 are release 1.1, the functional ECO on the
database of release-110256a. Their area is that of release 1.1, from its own
final report. clean-b54b822 and clean-f814ff5 each signed off both releases in
one ``make signoff`` of a clean clone, and their rows give release 1.1's
figures. Release 1.1 is commit f814ff5: clean-f814ff5 repeated every figure of
clean-b54b822 after the fix of the content stamp rule, and its release run,
release-f814ff5, read the same database. The test of the release 1.1 bench run
on release 1.0's RTL is recorded in `eco1_test_first.rst`_, and the count-limit
bench run in `count_limit.rst`_.

Rows 1g-first to release-8c6c7ba are the 1 GHz grade, release 1.1's sources laid out
anew at 1.000 ns (``make GRADE=1g``). Their slack is at 1.000 ns, and their
record gives the cause of each change. clean-4079bcc and clean-8c6c7ba each
signed off all three releases in one ``make signoff`` of a clean clone, of
commits 4079bcc and 8c6c7ba, and their rows give the grade's figures;
release-4079bcc and release-8c6c7ba are the grade's release runs in the same
checkouts. Release 2.0 is commit 8c6c7ba: clean-8c6c7ba repeated every figure
of clean-4079bcc after the fix of the patched copy's stamp, which a failed CI
run of commit 85b51ca showed. Release 1.1 timed at 1.000 ns is recorded in
`grade_1g_measure.rst`_.

Rows compact-first to clean-daaaa87 are the compact derivative,
release 1.1's sources laid out anew at 1.111 ns in a 10% smaller outline
(``make GRADE=compact``). compact-first stopped before detailed routing on two
overflowing edges; record-compact-458fb43 was stopped after its electrical
group failed on one slew of 325.7 ps, so it gives no slack. clean-daaaa87 signed off all four releases with the release
bars in one ``make signoff`` of a clean clone of commit daaaa87, and its row
gives the derivative's figures. The trial that
chose the derivative's macro places is recorded in `compact_trial.rst`_.

The hand-off views of the routed database are recorded in `views.rst`_.

.. _grade_1g_layout.rst: grade_1g_layout.rst
.. _signoff_1g.rst: signoff_1g.rst
.. _cts_macro_clocks.rst: cts_macro_clocks.rst
.. _route_channel_mouths.rst: route_channel_mouths.rst
.. _signoff_first.rst: signoff_first.rst
.. _signoff_second.rst: signoff_second.rst
.. _signoff_third.rst: signoff_third.rst
.. _signoff_clean.rst: signoff_clean.rst
.. _views.rst: views.rst
.. _grade_1g_measure.rst: grade_1g_measure.rst
.. _eco1.rst: eco1.rst
.. _signoff_eco1.rst: signoff_eco1.rst
.. _eco1_test_first.rst: eco1_test_first.rst
.. _count_limit.rst: count_limit.rst
.. _clock_trunks.rst: clock_trunks.rst
.. _power_grid.rst: power_grid.rst
.. _signoff_closure.rst: signoff_closure.rst
.. _signoff_release.rst: signoff_release.rst
.. _eco.rst: eco.rst
.. _compact_layout.rst: compact_layout.rst
.. _signoff_compact.rst: signoff_compact.rst
.. _compact_trial.rst: compact_trial.rst
.. _sweep_export_layout.rst: sweep_export_layout.rst
.. _export_rate_layout.rst: export_rate_layout.rst
