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
folder with three sets of adjustments (run base-grt): 0 on every layer left no
overflow at +81.2 ps, 5% on M3 and 0 on M4 to M6 left none at +95.6 ps, and 0
on M4 alone left one edge. The 900 MHz part and the grade now take 5% off M3
and nothing off M4 to M6. The compact derivative takes nothing off M4 and M6
and keeps global placement off a 3 um strip along the export macros' pin
face, as the other two parts do.

Routed results
--------------

The timing ECO's own figures on the routed databases, in ps:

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
