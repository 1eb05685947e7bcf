===============================
Bowfin-FEX integration notes
===============================

``fex`` is one flat block, placed 16 times on the chip, once per slice. Its
outline is a rectangle of 235.008 by 352.512 um, with the long sides west and
east. The classifier sits two slices to the west, and the packetizer is the
neighbour on the east. These notes give what the chip must provide and
respect around each copy. Port behaviour is described in the interface
specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Function
     - Shift mode
     - Uncertainty budgeted in the block (setup / hold)
   * - ``clk_core``
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns)
     - 30 / 8 ps
   * - ``clk_fabric``
     - 400 MHz (2.5 ns), asynchronous to ``clk_core``
     - 100 MHz (10 ns)
     - 75 / 8 ps

Both clock pins are at the middle of the north edge. Inside the block the
core clock has at most 350 ps of insertion delay and at most 80 ps of skew.
All ports are timed against ``clk_core`` or ``clk_fabric`` as delivered at
these pins, and the block uses no divided or generated clock at its boundary.
Port budgets count from the mean clock arrival at the port registers, which
stay within 30 ps of that mean. Budget the classifier, packetizer and fabric
side of each path against the same mean arrival, which the timing views of the
block give.

Resets
======

Both resets are asynchronous, low active inputs. Each is released inside the
block through a two-flop synchronizer in its own domain, so the chip needs no
synchronous release. The path from each pin to its synchronizer is bounded at
1.111 ns.

Core domain
-----------

A core reset frees all 2,048 handles of the slice and drops all flows without
export, and it may cut a record on the stream after beat 0. The classifier
handle pool for this slice and the packetizer must therefore be reset with
``rst_core_n``. Drive them from the same reset, or from one that is asserted
whenever ``rst_core_n`` is. ``upd_ready``, ``rel_valid`` and ``exp_tvalid``
are low from the moment ``rst_core_n`` falls until initialization ends, about
260 core cycles after it rises. Software sees that a core reset happened in
``STATUS`` bit 1, and must program the block again.

Fabric domain
-------------

``rst_fabric_n`` must be the reset of the AHB-Lite master and interconnect
that reach the block. An access in its data phase when the fabric reset
asserts takes effect at most once and is answered with ERROR after the reset,
so a master outside that reset could not tell whether it took effect.

``ahb_hreadyout`` is low while the synchronized fabric reset is asserted,
which includes two or three ``clk_fabric`` cycles after ``rst_fabric_n``
rises, and for one cycle more. The block then ends the reset with a two-cycle
ERROR response (``ahb_hresp`` high in both cycles) whether or not a transfer
was in progress, so an access cut by the reset never ends with OKAY. Because
the interconnect is reset with the block, it has no data phase outstanding
then and must ignore that response. Until ``ahb_hreadyout`` rises the block
does not see address phases. The interconnect must therefore not present an
address phase to the block while its ``ahb_hreadyout`` is low. It holds such a transfer, either in the address
phase of the master or in a register of its own, presents it to the block
with ``ahb_hready`` high once ``ahb_hreadyout`` has risen, and keeps the
``HREADY`` of the master low until the block answers. A standard AHB-Lite
multiplexor routes ``HREADYOUT`` only in the data phase and is not enough. It
would let the address phase complete unseen, and the access would then end
with OKAY and no effect. Holding the transfer in a register avoids extending
the data phase of the previous slave, which a low ``HREADY`` in the address
phase would also do.

After a fabric reset the block starts core register accesses only after 15
``clk_fabric`` cycles. This protects the core from a request cut by the reset
for any ``clk_core`` faster than a third of ``clk_fabric``, which holds in
functional mode.

Flow control
============

``rel_ready`` and ``exp_tready`` may be held low, but a stall on either holds
up the sweeper, and while it waits, counters of busy flows keep growing. The
longest stall that the system allows counts against the time limits of the
specification (section Time limits), which keep it, together with the revisit
span and the lateness of the sweeper, below 2^23 core cycles (9.32 ms). With
the reset values of ``TICK_SHIFT`` and ``REVISIT_LIMIT`` the revisit span is
8 x 1,024 us = 8.19 ms, so a stall and the lateness of the sweeper together
must stay below about 1.1 ms. Software that needs longer stalls must lower
``REVISIT_LIMIT``.

``time_now`` must count microseconds, synchronous to ``clk_core``, from the
same time base as the packet timestamps that the classifier puts into
``upd_data``.

Pins and port budgets
=====================

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 10 30

   * - Side
     - Layer
     - Ports
     - Pins
     - Budget outside the block, input and output
   * - West
     - M4
     - ``upd_valid``, ``upd_ready``, ``upd_data[207:0]``, ``rel_valid``,
       ``rel_ready``, ``rel_handle[10:0]``
     - 223
     - 722 ps, ``clk_core``
   * - East
     - M4
     - ``exp_tvalid``, ``exp_tready``, ``exp_tdata[255:0]``, ``exp_tlast``
     - 259
     - 445 ps, ``clk_core``
   * - North
     - M5
     - ``ahb_*``
     - 86
     - 1.1 ns, ``clk_fabric``
   * - North
     - M5
     - ``time_now[31:0]``
     - 32
     - 555 ps input, ``clk_core``
   * - North
     - M5
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``
     - 4
     - resets asynchronous
   * - North
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[27:0]``, ``scan_out[27:0]``
     - 58
     - 3.0 ns in ``shift`` mode
   * - South
     -
     - none
     - 0
     -

West and east pins are spread along the spine, the middle band of the block
between the two rows of record macros. No pin is on M6 or M7. All ports in
``shift`` mode have 3.0 ns outside the block. The block is timed with a
``BUFx4`` driving each input and a 5 fF load on each output, so the chip
should place a buffer of at least that strength next to each pin.

Routing over the block
======================

Signals inside the block use M1 to M7, and M8 and M9 carry power only. Every
fourth M6 and M7 track, tracks 0, 4, 8 and so on counted from the die origin,
is reserved for the chip timer and status routes over the slices. The block
puts no shape on those tracks. Die width and height are multiples of 0.256 um,
so the pattern continues across abutting slices. The chip may route over the
block on the reserved tracks only, and on no layer above M7.

Power feed and IR drop
======================

The block has VDD and VSS and is fed directly from the chip bumps over the
slice. Sign-off takes the bump array as follows:

* Each rail has its bumps on a 50 um square array.
* The two rails are interleaved, with the VSS array offset from the VDD array
  by -25 um in x and in y.
* Each bump is modelled as the points on the M9 straps of its rail that lie
  under its 16 um square pad.
* The VDD bump nearest the die origin is centred at (42.504, 51.256) um, so
  the nearest VSS bump is at (17.504, 26.256) um, and the pair of arrays is
  centred on the die (4 by 6 VDD and 5 by 7 VSS bumps over the block).
* M9 is widened under each pad to a 12 um strap of its rail, whose centre
  line lies 6 um west of the pad centre.

The bump map of the chip must give at least this density over each slice, at
the same positions, because the widened M9 lies under the modelled pads. A
different map needs a new IR run.

The static IR-drop share of this level is 2.5% of the supply on each rail,
15.75 mV at the slow corner (0.63 V), counted from the bump points down to the
cells. Drops above the bumps, in the package and the bumps themselves, belong
to the chip level and add to it. About 2.0% is expected at the hot spot, the
back-to-back record macros, so the block leaves about 0.5% of its share
unused there. That figure is an estimate from the estimated SRAM powers, and
the IR analysis of the routed block has not been run yet.

Scan
====

The block has 28 scan chains, each in one clock domain: one fabric chain of
92 flops and 27 core chains of at most 964 flops. ``scan_en`` shifts the
chains and opens the clock gates.
``test_mode`` routes the reset pins straight to the synchronized resets, so
the tester controls both domain resets directly. The two flops of each reset
synchronizer are not on a chain. ``scan_out`` is held low outside test mode,
and ``scan_en`` and ``test_mode`` must be tied or driven to 0 in functional
mode. The chains shift at 100 MHz with both clocks applied.

Hand-off
========

Each release of the block provides the GDS, LEF, Liberty views for the slow,
typical and fast corners, the final netlist, its SPEF, and the SDC of the
``func`` and ``shift`` modes. They are all written from the database that the
timing ECO leaves, which is the one that is signed off.
