Layout runs of releases 1.2, 2.1 and 3.2
========================================

The sweep and export patch (``eco/sweep_export_rtl.patch``) adds 160 flops to
the sweeper and changes the export queue's read control, and the reset bound
of ``constraints/func.sdc`` now covers the paths to the gated outputs. All
three parts were built again from synthesis on the patched sources, each at
four threads in its own build folder: the 900 MHz part (``make``, settings in
``flow/base.mk``), the 1 GHz grade and the compact derivative. The 900 MHz
part's core now starts one row above the south edge, as the grade's does.

Reset bound at the outputs
--------------------------

The first global routing of every part stopped at the route gate on setup.
The worst endpoints were the west outputs in the path delay group:

.. code-block:: text

   rel_valid (output)     389.00  526.86 -137.86 (VIOLATED)
   upd_ready (output)     389.00  525.20 -136.20 (VIOLATED)
   exp_tvalid (output)    666.00  580.74   85.26 (MET)

The path itself took 199 ps from ``rst_core_n`` to ``rel_valid``. The reset
pins' input delays were set against the mean register arrival of their clock,
which started the path at 328.2 ps, while the bound, with the clock latency
ignored, ends at 1,111 ps less the output delay. The input delays now sit at
the clock source, so that the bound counts from the pin. ``rst_fabric_n`` to
``ahb_hreadyout`` has its own bound of one fabric period, since the register
port's output delay leaves 11 ps of a core period. Every other class had at
least +102 ps at global routing of the 900 MHz part.

Global routing overflow
-----------------------

With the reset bound mended, each part left one or two gcell edges one or two
tracks over the adjusted capacity, every one with free tracks (GRT-9010),
beside a macro pin face:

===================  ==========================================  =====================
Part                 Edge                                        Place
===================  ==========================================  =====================
900 MHz part         M5, then M3 and M6 as each layer was freed  bank 5 record macro
                                                                 pin face (82, 258 um)
1 GHz grade          M6, then M5                                 bank 2 record macro
                                                                 corner, export face
Compact derivative   M6, two tracks                              export macro face
                                                                 (176, 139 um)
===================  ==========================================  =====================

The straps on M5 and M6 already come off their layers as obstructions, as the
M5 via pads do off M4, so the platform's share counted them twice. Global
routing of the 900 MHz part's clock tree database was tried in a scratch
folder with three sets of adjustments (run sweep-base-grt): 0 on every layer left no
overflow at +81.2 ps, 5% on M3 and 0 on M4 to M6 left none at +95.6 ps, and 0
on M4 alone left one edge. The 900 MHz part and the grade now take 5% off M3
and nothing off M4 to M6. The compact derivative takes nothing off M4 and M6
and keeps global placement off a 3 um strip along the export macros' pin
face, as the other two parts do.

Routed results
--------------

The timing ECO's own figures on the first routed databases (runs sweep-base-3,
sweep-1g-3 and sweep-compact-3), in ps:

===================  ==========  =========  ==============================
Part                 Setup, SS   Hold, FF   ECO
===================  ==========  =========  ==============================
900 MHz part         +101.5      +1.0       nothing to fix at 0 ps
1 GHz grade          +20.3       +1.5       nothing to fix at 0 ps
Compact derivative   +75.8       +6.2       5 cells for 4 slews over 304 ps
===================  ==========  =========  ==============================

Hold of +1.0 and +1.5 ps at the fast corner leaves no room for the 1.5 ps by
which the compact derivative's sign-off read hold below the ECO's timing, so
the 900 MHz part and the grade now count hold below 5 ps as missed in their
ECO, as the derivative does.

Reset constraints at sign-off
-----------------------------

The first sign-off of the compact derivative (run record-compact-sweep, on
sweep-compact-3) passed every check but one:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 1377 s
           fail limits/func: set_max_delay: 2.5 (at most 1.111)

A bound of one fabric period from ``rst_fabric_n`` to ``ahb_hreadyout`` is
above the limit. The fabric reset's bound was then taken to registers only
(``-to [all_registers]``), which left its paths to ``ahb_hreadyout`` and to
the AHB slave's two clock gate enables as ``clk_fabric`` paths. At global
routing of sweep-compact-3 the path to ``ahb_hreadyout`` took 169 ps. The
sign-off of the 900 MHz part on that layout (run record-base-sweep, on
sweep-base-5) failed on both rules that sign-off holds an asynchronous port
to:

.. code-block:: text

   fail port_hold: 1 ports are timed against a clock for setup, with hold cut
        (give an asynchronous one a set_max_delay): rst_fabric_n
   fail input_delay/func: rst_fabric_n: no [[timing.port]] gives input_ns

Every other check of that run passed, with +89.1 ps of setup and +3.3 ps of
hold. Both reset pins are now bounded at one core period again, the paths to
the core's outputs included, and the single path from ``rst_fabric_n`` to
``ahb_hreadyout`` is declared false with its reason. The three parts were
built once more from synthesis on that constraint file (runs sweep-base-6,
sweep-1g-6 and sweep-compact-5).

The project's checks on sweep-base-5 found two misses:

.. code-block:: text

   FAIL check-utilization: 52.02% over the 52.0% the outline is sized for
   clock_insertion_ss_ps 362.2
   FAIL insertion: 362.2 ps over 350 ps at SS

The sweep and export patch adds 160 flops and their gates to a netlist that
filled the locked outline to 51.90%, and sweep-base-6 places at 52.02% as
well. The insertion miss was at the clock pin of bank 4's record macro, whose
arrival midway between early and late was 339.1 ps. The tree of sweep-base-6,
built on the same placement with the final constraints, reaches 319.9 ps
midway and 343.2 ps late, at the clock pin of the export queue's beat 1 macro,
so the check passes there. Nothing in the flow bounds the late arrival, so a
placement change can take it over 350 ps again.

Final layouts
-------------

The timing ECO's figures on the final databases, in ps, before its repair and
after it:

===============================  ==========  =============  ======================
Run                              Setup, SS   Hold, FF       ECO repair
===============================  ==========  =============  ======================
sweep-base-6 (release 1.2)       +101.6      +1.0 to +7.0   hold, 2 cells
sweep-1g-6 (release 2.1)         +20.3       +1.5 to +6.6   hold, 1 cell
sweep-compact-5 (release 3.2)    +75.9       +6.2           slew, 5 cells
===============================  ==========  =============  ======================

Global routing of all three ended without overflow, and the detailed router
left no markers.

Sign-off
--------

==========================  ===================================  =========  =========
Run                         Verdict                              Setup, SS  Hold, FF
==========================  ===================================  =========  =========
record-base-final           SIGNOFF PASS fex: 28 passed          +105.2     +7.0
record-1g-final             SIGNOFF PASS fex_1g: 28 passed       +24.7      +6.6
record-compact-final        SIGNOFF PASS fex_compact: 28 passed  +80.9      +5.0
==========================  ===================================  =========  =========

Each ran with ``--record``, which wrote the release's rows of
``runs/signoff.csv``. The project's checks (``make grade-checks``) then
failed on two figures, which stand in ``signoff/pending``:

.. code-block:: text

   FAIL check-utilization: 52.02% over the 52.0% the outline is sized for   (sweep-base-6)
   FAIL check-utilization: 52.04% over the 52.0% the outline is sized for   (sweep-1g-6)
   clock_insertion_ss_ps 354.2                                              (sweep-1g-6)

The grade's latest late arrival is at ``u_core_registers.core_read_data[10]``,
329.9 ps midway between early and late. The flow's tree builder bounds skew,
not the late arrival, and the grade's first tree in this outline (release 2.0)
had 325.4 ps midway.
