SLVT share and leakage
======================

The 1 GHz grade may use SLVT cells where its paths need them, up to the 35%
limit, and the leakage they cost is reported (specification, section
1 GHz speed grade). ``make report-slvt-leakage`` gives that report for one
routed layout at one corner. It is a report, not a check, and it has no
limit of its own. The SLVT limit is judged by ``check-slvt``.

The report counts the cells that ``check-slvt`` counts. These are the
instances whose master is a kit cell ending in ``_R``, ``_L`` or ``_SL``,
without the tap, filler and decap cells and without the SRAM macros. The SLVT
share by count is the figure of ``check-slvt``. The share by area is given
beside it, from the LEF footprints of the same cells.

Leakage is read from the kit's Liberty text at the chosen corner. A cell's
``cell_leakage_power`` is used where it has one. The kit's cells have none,
so each cell's figure is the mean of its ``leakage_power`` groups with a
``when`` condition, taken for each supply pin and added over the pins (the
``VSS`` groups are all zero). For every one of the 606 kit cells at TT, that
mean matches the cell's unconditioned group within 1e-5. Each SLVT cell is
then priced as its LVT twin, the cell of the same name with ``_SL`` replaced
by ``_L``, and the leakage that SLVT costs is the SLVT cells' leakage less
their twins'. Note that these figures weight every listed state alike and
take no switching activity, so they will differ somewhat from a power
analysis that follows signal probabilities.

You run it at TT, the corner of the sign-off power figure, with::

   make report-slvt-leakage

and at the slow corner with ``LEAKAGE_CORNER=SS``.

=====================  ==================================================  ================================
Variable               Meaning                                             Default
=====================  ==================================================  ================================
``LEAKAGE_LAYOUT``     routed layout, a DEF or a database written as DEF   ``FINAL_LAYOUT``, or the grade's
                                                                           final layout with ``GRADE``
``LEAKAGE_CORNER``     Liberty corner, ``TT`` or ``SS``                    ``TT``
``LEAKAGE_PLATFORM``   platform copy with ``lef/`` and ``lib/NLDM/``       the build's own platform copy
``LEAKAGE_NAME``       prefix of the output files                          ``fex``, or ``fex_GRADE``
``LEAKAGE_DIR``        output folder                                       ``$(CHECKS_DIR)/leakage``
=====================  ==================================================  ================================

The log and the figures go to ``NAME_CORNER.log`` and ``NAME_CORNER.tsv`` in
the output folder. The report stops with a ``FAIL report-slvt-leakage`` line
and a non-zero status when a Liberty file is missing, a leakage value cannot
be read, a master is neither a kit cell nor a macro, a cell has no Liberty at
the corner, an SLVT cell has no LVT twin, or the layout holds no standard
cells.

Run leakage-eco1
----------------

The layout is release 1.1's routed layout
(``<release build>/eco1/backend/results/asap7/fex/eco/6_final.def``), read
over the LEF and Liberty of that build's platform copy. The Makefile did not
yet include ``mk/reports.mk``, so the run read it with a second ``-f``::

   make -f Makefile -f mk/reports.mk report-slvt-leakage LEAKAGE_NAME=eco1 \
     LEAKAGE_LAYOUT=<release build>/eco1/backend/results/asap7/fex/eco/6_final.def \
     LEAKAGE_PLATFORM=<release build>/fex/platform/asap7 LEAKAGE_CORNER=TT

The same command with ``LEAKAGE_CORNER=SS`` gave the slow corner. Each
session took about 35 s on one thread. The summary at TT, from
``build/checks/leakage/eco1_TT.log``::

   report-slvt-leakage: 114065 standard cells, 230154 tap, fill and decap cells and 20 macros left out
   ------------------------------------------------------------------------------------
                           cells    share     area um2    share   leakage uW    share
   ------------------------------------------------------------------------------------
   standard cells         114065  100.00%     17753.54  100.00%      286.371  100.00%
   LVT                    111597   97.84%     17351.63   97.74%      184.905   64.57%
   RVT                         0    0.00%         0.00    0.00%        0.000    0.00%
   SLVT                     2468    2.16%       401.91    2.26%      101.466   35.43%
   SLVT as LVT twins        2468                                      10.002    3.49%
   SLVT leakage cost                                                  91.463   31.94%
   ------------------------------------------------------------------------------------

==================================  ==================  ==================
Figure                              TT, 0.7 V, 25 C     SS, 0.63 V, 100 C
==================================  ==================  ==================
Standard cells                      114,065             114,065
SLVT cells (share by count)         2,468 (2.16%)       2,468 (2.16%)
SLVT area (share by area)           401.91 um2 (2.26%)  401.91 um2 (2.26%)
Standard-cell leakage               286.371 uW          2,401.720 uW
SLVT leakage                        101.466 uW          611.198 uW
Same cells as LVT twins             10.002 uW           95.946 uW
Leakage that SLVT costs             91.463 uW           515.253 uW
Cost as share of the leakage        31.94%              21.45%
==================================  ==================  ==================

The share by count is the 2.16% that ``check-slvt`` gives for release 1.1.
At TT an SLVT cell leaks about ten times as much as its LVT twin, so 2.16% of
the cells carry 35% of the leakage.

Most of that cost is the clock tree. The four SLVT buffers with the largest
cost (``BUFx12f``, ``BUFx6f``, ``BUFx8``, ``BUFx4``) give 78.6 of the
91.5 uW. A count by instance name over the same DEF and the same Liberty
figures, outside the report, gave this split at TT. Its total matches the
report's 91.463 uW.

==================================================  =====  =========
SLVT cells                                          Cells  Cost (uW)
==================================================  =====  =========
Clock tree buffers (``clkbuf_*``)                   1,595  76.073
Macro clock buffers (``macro_clock_buffer_*``)      87     4.373
All other cells                                     786    11.018
==================================================  =====  =========

The SLVT cells on data paths therefore cost about 11 uW at TT, and the rest
of the cost is SLVT clock buffers.

Failing inputs
--------------

Every failing input was run through the make target with the release 1.1
layout or a copy of it. The copies are in ``build/checks/leakage/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Result
   * - Platform copy without the TT LVT ``INVBUF`` Liberty
     - ``FAIL report-slvt-leakage: no INVBUF LVT Liberty for TT in .../lib/NLDM``
   * - One clock buffer of the DEF renamed to ``BUFx12f_ASAP7_75t_XL``
     - The DEF reader warns ``unknown library cell referenced (BUFx12f_ASAP7_75t_XL)`` and
       stops, then ``FAIL report-slvt-leakage: cannot read .../unknown_master.def: ODB-0421,
       the reader's messages above give the cause``
   * - ``AND2x6_ASAP7_75t_L`` taken out of a copy of the TT LVT Liberty, and its three
       instances in the DEF changed to ``AND2x4_ASAP7_75t_L``
     - ``FAIL report-slvt-leakage: SLVT master AND2x6_ASAP7_75t_SL has no LVT twin
       AND2x6_ASAP7_75t_L in the TT Liberty``
   * - The DEF's header with an empty ``COMPONENTS`` section
     - ``FAIL report-slvt-leakage: no standard cells in .../no_cells.def``

Each session exited with status 1, and make stopped with the log named and
no figures written. Every SLVT cell of the kit has an LVT twin, so the twin
case needs an edited Liberty copy.

1 GHz grade
-----------

The grade's figures come from::

   make GRADE=1g report-slvt-leakage

on the grade's final layout (``build/grade_1g/backend/results/asap7/fex/eco/6_final.def``)
with the grade's platform copy, into ``build/checks/leakage/fex_1g_TT.tsv``.
On the database of run 1g-m4-0 (run leakage-1g, TT)::

   standard cells         118953  100.00%     18093.88  100.00%      322.816  100.00%
   SLVT                     4936    4.15%       650.81    3.60%      134.923   41.80%
   SLVT as LVT twins        4936                                      13.300    4.12%
   SLVT leakage cost                                                 121.622   37.68%

At SS (run leakage-1g-ss)::

   standard cells         118953  100.00%     18093.88  100.00%     2634.821  100.00%
   SLVT                     4936    4.15%       650.81    3.60%      815.720   30.96%
   SLVT as LVT twins        4936                                     128.067    4.86%
   SLVT leakage cost                                                 687.654   26.10%

The grade has twice release 1.1's SLVT cells (4,936 against 2,468), and they
cost 121.6 uW at TT and 687.7 uW at SS, against 91.5 and 515.3 uW. The
sign-off power figure of the same database, at SS as the limits set it, is
146.1 mW at the workload, of which 4.9 mW is leakage (run
signoff-1g-06922e3), so the SLVT cells cost about 0.5% of the power at SS.

Run leakage-4079bcc repeated both corners on the clean checkout of commit
4079bcc, after its ``make signoff`` (run clean-4079bcc), with
``make GRADE=1g report-slvt-leakage`` and the same with
``LEAKAGE_CORNER=SS``. Its final DEF is the same file, and the figures are
the same to the last digit::

   SLVT leakage cost                                                 121.622   37.68%
   SLVT leakage cost                                                 687.654   26.10%

Run leakage-8c6c7ba did the same on the clean checkout of commit 8c6c7ba,
after its ``make signoff`` (run clean-8c6c7ba) and beside its release run,
on the same final DEF (sha256 a0a38e79...), with the same figures to the
last digit::

   SLVT leakage cost                                                 121.622   37.68%
   SLVT leakage cost                                                 687.654   26.10%

Not run or not checked
----------------------

* The figures were not compared with a power analysis that uses signal
  probabilities or the bench's activity.
* The SRAM macros are left out, as in ``check-slvt``.
* Tap, filler and decap cells are left out. The kit gives them no Liberty.
* Only TT and SS are supported. FF was not run.
* A database (``.odb``) as ``LEAKAGE_LAYOUT``, which the target first writes
  as DEF, was not tried. Every run read a DEF.
