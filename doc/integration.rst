============================
Bowfin-FEX integration notes
============================

``fex`` is one flat block, and the chip places 16 copies of it, one for each
slice. Each copy keeps 2,048 flows, takes updates from the classifier two
slices to the west, returns released handles to it, and streams expired
records to the packetizer that abuts it on the east. Software reaches it over
AHB-Lite on the fabric clock. These notes give what the chip must provide
around each copy and what it may rely on. The behaviour at the ports is
specified in the interface specification, and the design itself in the
specification.

Outline
=======

The block is a rectangle 1.5 times as tall as it is wide, with its long sides
west and east. The outline locked at RTL freeze is **236.032 by 354.048 um**.
Width and height are multiples of 0.256 um, four M6 or M7 tracks, so the
reserved-track pattern continues across abutting slices (section Routing over
the block). The layouts recorded up to and including the run clean-92db7fd
used the earlier outline of 235.008 by 352.512 um, and the figures quoted
below from those runs belong to that outline.

Pins
====

Pins lie on three edges. The south edge has none, and no pin is on M6 or M7.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 8 32

   * - Side
     - Layer
     - Ports
     - Pins
     - Placement
   * - West
     - M4
     - ``upd_valid``, ``upd_ready``, ``upd_data[207:0]``, ``rel_valid``,
       ``rel_ready``, ``rel_handle[10:0]``
     - 223
     - spread along the spine
   * - East
     - M4
     - ``exp_tvalid``, ``exp_tready``, ``exp_tdata[255:0]``, ``exp_tlast``
     - 259
     - spread along the spine
   * - North
     - M5
     - ``clk_core``
     - 1
     - within 1 um of the middle of the edge
   * - North
     - M5
     - ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, ``ahb_*`` (86),
       ``time_now[31:0]``, ``scan_en``, ``test_mode``, ``scan_in[27:0]``,
       ``scan_out[27:0]``
     - 179
     - anywhere along the edge

The spine is the band between the two rows of record macros. West and east
pins lie between 86 um from the south edge and 124 um from the north edge.
The pin placer keeps at least 0.5 um between pins and chooses their order, so
take the exact positions from the LEF of the release and not from an earlier
run.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 18 20 24

   * - Clock
     - Function mode
     - Shift mode
     - Uncertainty in the block (setup / hold)
     - Entry
   * - ``clk_core``
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns)
     - 30 / 8 ps
     - middle of the north edge
   * - ``clk_fabric``
     - 400 MHz (2.5 ns), asynchronous to ``clk_core``
     - 100 MHz (10 ns)
     - 75 / 8 ps
     - north edge, placed by the pin placer

The block uses no divided or generated clock, and every port is timed against
``clk_core`` or ``clk_fabric`` as it arrives at the pin. Inside the block the
core clock tree is held to 80 ps of skew and 350 ps of insertion delay. The
insertion delay is the latest late arrival at a register or macro clock pin,
with the derates of the constraints (0.95 early, 1.05 late). The skew is taken
over the pairs of registers and macros that a data path joins, as the late
arrival at one pin against the early arrival at the other, less the pessimism
of their shared tree (CRPR), with the same derates. The clock uncertainty is
not part of either figure.
The fabric clock has a short tree of its own.

The chip balances its clock to each copy against the insertion delay of the
block. Release 1.3 has its own clock tree, and its figures stand in the
targets table of the README. The figures below are those of releases 1.0 and
1.1, from run clean-f6e3790 (run record Whole sign-off of the release), whose
clock tree release 1.1 kept. In them the latest arrival is taken midway
between early and late, not as the latest late arrival. The mean arrival is
the sign-off command's, taken over the register clock pins alone, and
check-clock also counts the 20 SRAM clock pins among the sinks:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk_core`` mean arrival at the registers
     - 323.3 ps
     - 210.2 ps
     - sign-off
   * - ``clk_core`` latest arrival, midway between early and late
     - 342.2 ps
     - 224.8 ps
     - check-clock
   * - ``clk_core`` skew, latest less earliest
     - 44.9 ps
     - 30.0 ps
     - check-clock
   * - ``clk_fabric`` mean arrival at the registers
     - 80.4 ps
     - 46.8 ps
     - sign-off

Use the mean arrival of each clock, not the latest, when you balance the
chip, because the port budgets below count from it.

Port budgets
============

Every budget counts from the mean arrival of the clock at the registers of the
block, for the corner being timed. You may therefore take each port register
as clocked at the pin arrival plus that mean, and spend the budget below
outside the block, in the neighbour's register, the wire and the buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Interface
     - Clock
     - Outside the block, input and output
     - Neighbour
   * - Update ingress and handle release (west)
     - ``clk_core``
     - 722 ps
     - classifier, two slices away
   * - Export stream (east)
     - ``clk_core``
     - 445 ps
     - packetizer, adjacent
   * - ``time_now`` (north)
     - ``clk_core``
     - 555 ps, input
     - chip time base
   * - AHB-Lite (north)
     - ``clk_fabric``
     - 1.1 ns
     - fabric interconnect
   * - Resets (north)
     - own domain
     - asynchronous, bounded from the pin (see below)
     -
   * - All ports in ``shift`` mode
     - clock of the port, or of its chain
     - 3.0 ns
     - tester

Each reset pin sets its own synchronizer asynchronously, and the synchronizer
gates ``upd_ready``, ``rel_valid`` and ``exp_tvalid`` (core) or
``ahb_hreadyout`` (fabric), so the pin reaches those outputs without a clock
edge.
The constraints take the reset pins' zero input delay at the clock source and
bound the paths from each pin to its synchronizer and to the data inputs that
take the synchronized reset at one core period (1,111 ps). The path to an
output is bounded at one core period less the output's budget, 389 ps to
``upd_ready`` and ``rel_valid`` and 666 ps to ``exp_tvalid``. The path from
``rst_fabric_n`` to ``ahb_hreadyout`` is not timed, because its 1,100 ps
budget leaves 11 ps of a core period. It took 169 ps at global routing of the
compact derivative, and the output need be high only from the second
``clk_fabric`` edge after the pin falls.

The block is timed with a ``BUFx4`` driving each input and a 5 fF load on each
output, so put a buffer of at least that strength beside each pin. Hold is
checked with a minimum delay of zero outside the block on every input and
output, counted from the same mean arrival.

Resets
======

Both resets are asynchronous and active low. Each is released inside the block
through a two-flop synchronizer in its own domain, so the chip needs no
synchronous release. Both must be asserted at power-up, and they may be
released in either order. Each domain can be reset alone.

What you see at the ports
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Ports
     - ``rst_core_n`` alone
     - ``rst_fabric_n`` alone
   * - ``upd_ready``
     - Low from the instant the pin falls until initialization ends, at the
       edge given in the interface specification (section Resets). No update
       is accepted.
     - Unaffected.
   * - ``rel_valid``, ``rel_handle``
     - ``rel_valid`` low from the instant the pin falls. An offer in
       progress is withdrawn, and the handle is not offered again.
       ``rel_valid`` stays low until a flow expires after the reset.
     - Unaffected.
   * - ``exp_tvalid``, ``exp_tdata``, ``exp_tlast``
     - ``exp_tvalid`` low from the instant the pin falls. A record on the
       stream may end after beat 0, and the records waiting in the block are
       lost.
     - Unaffected.
   * - ``upd_valid``, ``upd_data``, ``rel_ready``, ``exp_tready``
     - Ignored while the outputs above are low.
     - Unaffected.
   * - ``time_now``
     - Sampled throughout.
     - Unaffected.
   * - AHB-Lite
     - The ID register answers OKAY. Every core register access whose
       response starts three ``clk_fabric`` cycles or more after the pin
       falls is answered ERROR, until initialization has ended and its end
       has reached the fabric side.
     - See below.
   * - ``scan_out``
     - Low outside test mode.
     - Low outside test mode.

A core reset frees all 2,048 handles of the slice and drops every flow without
export, and all core registers return to their reset values. The handle pool
of the classifier for this slice and the packetizer must therefore be reset
with the core domain: drive them from ``rst_core_n``, or from a reset that is
asserted whenever ``rst_core_n`` is. Software sees that a core reset happened
in ``STATUS`` bit 1 and must program the block again before it sets
``CONTROL`` bit 0.

Fabric reset and the interconnect
---------------------------------

``rst_fabric_n`` must also reset the AHB-Lite master and the interconnect that
reach the block. A transfer in its data phase when the fabric reset asserts
ends with the reset. It takes effect at most once, its master could not tell
whether it did, and the block gives no response for it afterwards.

The synchronized fabric reset is asserted from the instant the pin falls until
two ``clk_fabric`` edges after it rises (three if the first stage resolves
late). The block answers as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 30

   * - Cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
     - Address phase taken
   * - Pin low, master in reset
     - 1
     - 0
     - no
   * - Pin high, synchronized reset still asserted
     - 1
     - 0
     - no, answered with a two-cycle ERROR
   * - From the first cycle after the release
     - normal
     - normal
     - yes

The interface specification (section Resets) gives the first two edges after
the pin falls, in which an ERROR response under way still ends with its second
cycle. A standard AHB-Lite multiplexor and default slave work with the block,
and no transfer has to be held for it.

The master must drive IDLE for the first three ``clk_fabric`` edges after
``rst_fabric_n`` rises. A master released from the same pin through a
synchronizer of at least three flops on ``clk_fabric`` does so. An address
phase that completes earlier, while the block's synchronizer has not yet
released, has no effect and gets a two-cycle ERROR, so a master released
sooner must repeat its first access when it ends with ERROR.

Release 1.0 held ``ahb_hreadyout`` low during the reset and for one cycle after
it, answered a two-cycle ERROR after every fabric reset, and needed the
interconnect to hold a transfer until ``ahb_hreadyout`` rose. Release 1.1
drops that duty.

After a fabric reset the block starts core register accesses only after 15
``clk_fabric`` cycles and holds an access taken earlier in wait states until
then. This keeps a request cut by the reset from reaching the core with a
changed address, for any ``clk_core`` faster than a third of ``clk_fabric``,
which holds in function mode.

Flow control and time
=====================

``rel_ready`` and ``exp_tready`` may be held low, but a stall on either holds
up the sweeper, and while it waits the counters of busy flows keep growing. The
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

Power feed and IR drop
======================

The block has one supply pair, VDD and VSS, and is fed from the chip's bumps
over the slice straight onto its M9 straps. The static IR drop of the block is
analysed with this feed:

* Each rail has its bumps on a 50 um square array.
* The two rails are interleaved, the VSS array offset from the VDD array by
  25 um in x and in y.
* Each bump is a 16 um square pad. The M9 of its rail under the pad is drawn as
  several straps of at most 2 um each, the widest M9 that the kit allows.
* The feed points of a bump are points on those M9 straps that lie under its
  pad. A bump is neither every strap end, which flatters the figure, nor a
  single point, which no pad is.

The feed points of the release run are listed in the power section of the
sign-off configuration (``signoff/fex.toml``). The M9 straps lie under the
modelled pads, so the chip's bump map must give each slice at least this
density at the same positions. A different map needs a new IR run.

The block takes 2.5% of the supply on each rail as its share of the chip's
static drop, 15.75 mV at the slow corner (0.63 V), counted from the feed points
on M9 down to the cells. The drop in the package, the bumps and the chip's
layers above M9 belongs to the chip level and adds to it.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Figure
     - Value
     - Run
   * - Static IR drop, VDD and VSS, releases 1.0 and 1.1 (estimate)
     - 0.89% and 0.65% (5.6 and 4.1 mV)
     - clean-f6e3790
   * - Worst drop location, releases 1.0 and 1.1
     - VDD at the bank 3 record macro, south-east corner
     - clean-f6e3790
   * - Block power, workload activity, releases 1.0 and 1.1 (estimate)
     - 131.8 mW, 120.2 mW of it in the SRAMs
     - clean-f6e3790
   * - Static IR drop, VDD and VSS, on the earlier grid (estimate)
     - 5.27% and 4.87%
     - clean-92db7fd

Release 1.3's figures stand in the targets table of the README. The grid of
the release has 24 VDD and 35 VSS bumps, four 2 um M9 straps
under each pad and twelve feed points per bump (specification, Power grid and
IR drop). The clean-92db7fd grid drew M9 12 um wide under each pad, beyond the kit's
2 um limit, and crossed each state macro column with only one or two M5
straps, so its drop does not describe the release grid. Every power and IR
figure of the block is an estimate, because it rests on the estimated SRAM
powers (section SRAM models).

Block edges
===========

The table gives what release 1.1's layout had along the west, east and north
edges, read from its final DEF and from the kit's macro LEF views, and the
clearance that a neighbouring block must keep from the shared edge on each
layer. Release 1.3 has the same kinds of shape on those edges, from the same
pin, grid and macro placement scripts. Its core starts one row above the
south edge, as the 1 GHz grade's does, so along the south edge it has the
shapes that section Block edges of the grade lists, and no shape of its
layout reaches past the outline on any edge. ``make views`` prints the
nearest shape to each edge of the release's own layout in the log of the
abstract check. Distances are in um, measured inward from the edge. The
clearance is the spacing rule of the technology LEF less the distance of the
block's nearest shape. The two record macros on each of the west and east
edges (banks 0 and 4 on the west, 3 and 7 on the east) are flush with the edge from y = 0.024 to 84.024 um and from 232.032 to 316.032
um, and their LEF obstructs M1 to M4 over the whole macro. Their signal pins
face the channels and not the edge, and their M4 supply pins stop 0.048 um
inside the macro.

.. list-table::
   :header-rows: 1
   :widths: 8 10 36 10 10 26

   * - Edge
     - Layer
     - What the block has there
     - Nearest
     - Keep
     - Rule
   * - West
     - M1, M2
     - macro obstruction, cell rows and their rails
     - 0
     - 0.020
     - ``SPACING`` 0.018, M2 ``LEF58_CORNERSPACING`` 0.02
   * - West
     - M3
     - macro obstruction, signal wires
     - 0
     - 0.020
     - ``LEF58_CORNERSPACING`` 0.02
   * - West
     - M4
     - macro obstruction, 223 signal pins (0.084 long) between y = 86.256 and
       229.896
     - 0
     - 0.072 along the macros, 0.040 along the pins
     - ``SPACINGTABLE`` 0.072 for width over 0.025, ``LEF58_SPACING``
       ``ENDTOEND`` 0.04
   * - West
     - M5
     - signal wires, supply straps at 0.240
     - 0.048
     - none
     - ``SPACING`` 0.024
   * - West
     - M6
     - ends of the one-track supply straps
     - 0
     - 0.050
     - ``LEF58_EOLKEEPOUT`` 0.05
   * - West
     - M7
     - supply straps, signal wires at 1.152
     - 0.128
     - none
     - ``SPACINGTABLE`` 0.072
   * - West
     - M8
     - ends of the 1.5 um supply straps (also pins of the abstract)
     - 0
     - 0.040
     - ``SPACINGTABLE`` 0.04 below 1.8 um of parallel run
   * - West
     - M9, V1 to V8
     - M9 straps at 2.000, V1 cuts of the rails at 0.009
     - 0.009
     - 0.009 on V1
     - V1 ``SPACING`` 0.018
   * - East
     - M1 to M3
     - macro obstruction, rails end at 0.052, signal wires at 0.034
     - 0
     - 0.020 along the macros
     - as west
   * - East
     - M4
     - macro obstruction, 259 signal pins between y = 86.256 and 229.896
     - 0
     - 0.072 along the macros, 0.040 along the pins
     - as west
   * - East
     - M5, M7 to M9
     - signal wires and supply straps
     - 0.040
     - none
     - as west
   * - East
     - M6
     - ends of the supply straps over the two east record macros
     - 0
     - 0.050
     - ``LEF58_EOLKEEPOUT`` 0.05
   * - North
     - M5
     - 180 signal pins (0.084 long), ``clk_core`` at the middle
     - 0
     - 0.040
     - ``LEF58_SPACING`` ``ENDTOEND`` 0.04
   * - North
     - M1 to M4, M6, M7
     - rails of the last row (top at 0.069), signal wires at 0.072 or more
     - 0.061
     - none
     - ``SPACING`` and ``SPACINGTABLE``
   * - North
     - M8
     - VSS strap, 1.5 um wide
     - 2.298
     - none
     - ``SPACINGTABLE`` 1.0
   * - North
     - M9
     - ends of the 2 um straps
     - 0.069
     - 0.931
     - ``SPACINGTABLE`` 1.0

A neighbour whose own VSS rail, M5 straps or M9 straps continue the block's
on the same net may join them instead of keeping the clearance.

The abstract shows exactly what the layout has at each edge, and its check
fails on any shape outside the outline.

The cell rows fill the die from x = 0 to 235.980 um and from y = 0.270 to
353.970 um wherever no macro stands, so standard cells, with their M1 and M2
pins, can sit on the west edge. The reserved M6 and M7 tracks
cross every edge, and the M6 straps that end on the west and east edges lie
between them. No routing blockage of the block reaches an edge.

Routing over the block
======================

Signals inside the block use M1 to M7. M8 and M9 carry the block's power mesh
only. Every fourth M6 and M7 track across the block is reserved for the chip's
timer and status routes over the slices. These are tracks 0, 4, 8 and so on of
each layer's track grid counted from the die origin. The tracks are 0.064 um
apart and the first lies 0.016 um from the origin, so the reserved tracks lie
every 0.256 um from there, and the pattern continues across abutting slices.

The block puts no shape on a reserved track: no signal or clock wire, no
power strap or via stack, and no pin. check-rules measures this on the routed
database, and in clean-f6e3790 none of 517,707 shapes on M6 and M7 crossed a
reserved track. The chip may route over the block on the reserved tracks
only, and on no other track of M1 to M9.

The abstract written by ``make views`` leaves an open band around every
reserved track on M6 and M7 (section Hand-off views, Abstract).

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Use
   * - ``scan_en``
     - Shifts every chain and opens every clock gate through its test enable.
   * - ``test_mode``
     - Drives both synchronized resets straight from their pins, so the tester
       controls each domain reset directly.
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - 28 chains. Chain 0 holds the fabric domain's flops and is clocked by
       ``clk_fabric``. Chains 1 to 27 hold the core domain's flops and are
       clocked by ``clk_core``. ``scan_out`` is gated with ``test_mode`` and
       is low outside test mode.

Each chain keeps to one clock domain and holds at most 1,000 flops. The two
flops of each reset synchronizer are not on a chain. In the placement of the
frozen RTL, also used by clean-92db7fd, the fabric chain holds 92 flops and
the 27 core chains at most 964 each. The chains are stitched again in every
layout, so take their lengths and order from the release.

In shift mode both clocks run at 100 MHz (10 ns), and ``scan_en`` and
``test_mode`` are 1. Every scan port has 3.0 ns outside the block on the clock
of its chain. In function mode ``scan_en``, ``test_mode`` and ``scan_in``
must be held at 0.

SRAM models
===========

The block holds 20 kit macros: eight ``fakeram7_256x256``, ten
``fakeram7_256x32`` and two ``fakeram7_64x256``. Their timing and power views
are typical only, and the project writes its own behavioural models for them.
Three kinds of figures rest on these views and are estimates:

* the timing of every path into, out of or through a macro, which is taken
  from the typical view at all three corners with 10% of derate each way,
  so the setup and hold slack of the block is an estimate wherever its worst
  path meets a macro,
* the power of the block, and
* the static IR drop, which assumes 6 mW for each 256x256 macro, 1.5 mW for
  each 256x32 and 3 mW for each 64x256 (69 mW in all).

The Liberty views of the block have no arc through a macro, because every port
is registered inside the block.

Hand-off views
==============

From a checkout, with the tools named in the repository's README, ``make
views`` makes the patched copy of the sources, runs synthesis, floorplan,
scan, placement, clock tree, routing, the timing ECO and finishing as needed,
and then writes the views.

Each release of the block provides the views below. ``make views`` writes
release 1.3's views into ``build/backend/views/`` from the database that its
timing ECO leaves, which is the one that is signed off. None of them is kept
in the repository. Release 1.3 is a new layout, so take its pins, pin order
and clock figures from its own views and not from those of an earlier
release.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Source
   * - Layout
     - ``fex.gds``
     - GDS of the flow, with the cells merged
   * - Abstract
     - ``fex.lef``
     - ``flow/abstract.tcl`` on the routed database
   * - Netlist
     - ``fex.v``
     - final netlist of the flow
   * - Parasitics
     - ``fex_SS.spef``, ``fex_TT.spef``, ``fex_FF.spef``
     - ``flow/extract.tcl``, extraction with the kit's rules
   * - Constraints
     - ``fex_func.sdc``, ``fex_shift.sdc``
     - ``flow/views_sdc.tcl``, from ``constraints/`` after the clock tree
   * - Timing views
     - ``fex_SS.lib``, ``fex_TT.lib``, ``fex_FF.lib``
     - ``flow/views.tcl``, one corner in each session

Abstract
--------

The abstract is a ``CLASS BLOCK`` macro of the die size, with its origin at
the die origin. The signal pins are the west, east and north pins of the
table above. ``VDD`` and ``VSS`` are given as their M8 and M9 straps, which
run across the block and are where the chip connects to the supplies. M1 to
M5 are obstructed over the whole block. M6 and M7 are obstructed everywhere
except an open band around each reserved track, and M8 and M9 carry nothing
but the supply pins.

An open band is 0.096 um wide: the 0.032 um wire of the reserved track and
the 0.032 um spacing on each side of it, so that a chip route of minimum width
on the track keeps its spacing to the obstructions. The bands repeat every
0.256 um from 0.016 um in x (M7) and in y (M6). Along the east and north
edges the band of the next slice's first track reaches 0.032 um into the
block, and it is left open too. The block's own wires end at the band edges,
and on the routed database of ``runs/views.rst`` no shape of the block lies
inside a band.

The abstract has no ``SYMMETRY``. Place every copy unmirrored, with its origin
on the 0.256 um pattern of the chip's reserved tracks, because a mirrored copy
moves its tracks 0.032 um off that pattern.

``make views`` keeps the abstract only when ``check-abstract`` passes on it.
The check reads the tracks from the routed DEF and the layer widths and
spacings from the technology LEF, and fails when an obstruction or pin on M6
or M7 reaches into an open band, when M1 to M7 are not obstructed outside the
bands, when a supply has no strap across the block on M8 or on M9, when a
signal pin touches the south edge or no edge, and on any statement it cannot
read.

Timing views and parasitics
---------------------------

Each corner's Liberty is written in a session that reads only that corner's
cell libraries and that corner's SPEF. With several corners loaded, the fast
view would take the slow clock-to-output and hide hold misses at the chip
level. The session reads ``fex_func.sdc`` without its ``set_driving_cell``
lines, because the timing model counts an input's driving cell into every arc
from that input, and the chip's own drivers take its place. The views hold
the ``func`` mode.

The parasitics are extracted once from the routed database, in the layout
tool, with the extraction rules of the ASAP7 platform. The kit has one rule
set for all corners, so ``fex_SS.spef``, ``fex_TT.spef`` and ``fex_FF.spef``
hold the same resistance and capacitance, and the corners differ in the cells
only.

Constraints
-----------

Each mode's SDC is written after the clock tree, in a session that holds all
three corners with their parasitics. The port budgets in ``constraints/``
count from the mean clock arrival at the port registers, and the helper that
sets them picks the register clock pin that is nearest that mean at every
corner. The written file gives each budget as a number, with that pin as its
``-reference_pin``, so a reader at any corner gets budgets from the mean
arrival without the helper. The port drivers name no library, so that any
corner's cell is found. ``make views`` keeps each SDC only when
``check-plain-sdc`` reads it in an interpreter that knows SDC commands and
``list`` alone, in which a sourced file, a procedure or a variable fails.

1 GHz grade
===========

Release 2.2 is the 1 GHz speed grade of the 900 MHz part. It has the same
function, registers, ports, pin sides and layers, outline and macro places,
so it drops into the same slice slot, and everything above holds for it
except what this section gives. Its views come from its own layout (section
Hand-off views of the grade below). Figures below that name a run of release
2.0, the grade built from release 1.1's sources, are that release's.

Clocks and budgets
------------------

``clk_core`` runs at 1 GHz (1.000 ns) in ``func``. ``clk_fabric`` and both
clocks in ``shift`` are unchanged, and so are the uncertainties and the
budgets outside the block (722, 445 and 555 ps, 1.1 ns on the AHB port). The
resets are bounded at 1.000 ns from the pin, less the output budget on the
paths to the gated outputs (278 ps west, 555 ps east), and every crossing at
one core period in both modes. The path from ``rst_fabric_n`` to
``ahb_hreadyout`` is not timed, as in the 900 MHz part. The block keeps its skew and insertion
limits of 80 and 350 ps. The grade's clock tree is its own, so balance the
chip's clock to release 2.2's figures in the targets table of the README, not
to those of the 900 MHz part. The figures below are those of run
clean-8c6c7ba, the clean sign-off of release 2.0, with the latest arrival
taken midway between early and late:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk_core`` mean arrival at the registers
     - 309.0 ps
     - 206.1 ps
     - sign-off
   * - ``clk_core`` latest arrival, midway between early and late
     - 325.4 ps
     - 221.4 ps
     - check-clock
   * - ``clk_core`` skew, latest less earliest
     - 36.2 ps
     - 39.5 ps
     - check-clock
   * - ``clk_fabric`` mean arrival at the registers
     - 80.1 ps
     - 46.5 ps
     - sign-off

Flow control and time
---------------------

At 1 GHz, 2^23 core cycles are 8.39 ms, so the rule of section Flow control
and time leaves far less room. With the reset values of ``TICK_SHIFT`` (10)
and ``REVISIT_LIMIT`` (8) the revisit span is 8.19 ms, which leaves 0.2 ms for
a stall and the lateness of the sweeper together, less than one tick. Software
for the 1 GHz part must therefore write ``REVISIT_LIMIT`` 7 or less at
``TICK_SHIFT`` 10 before it sets ``CONTROL`` bit 0. At 7 the span is 7.17 ms,
which leaves 1.22 ms, and with up to one tick (1.02 ms) of sweeper lateness a
stall on ``rel_ready`` may take about 0.2 ms. Lower ``REVISIT_LIMIT`` further
for longer stalls. If you raise ``TICK_SHIFT``, keep ``REVISIT_LIMIT <<
TICK_SHIFT`` plus the lateness and the longest stall below 8.39 ms. The reset
value of ``REVISIT_LIMIT`` stays 8 in both grades.

Power feed and IR drop
----------------------

The feed is the same as for the 900 MHz part. The grade's IR analysis takes
the SRAM powers scaled by the clock ratio, 6.667 mW for each 256x256, 1.667 mW
for each 256x32 and 3.333 mW for each 64x256.

Release 2.0's static drop at the slow corner was 1.03% of the supply (6.47
mV) in run clean-8c6c7ba, as in run signoff-1g-06922e3, against the 2.5% share
of the block.

Block edges of the grade
------------------------

The grade's core starts one row above the south edge, at y = 0.270 um, so no
shape of its layout reaches past the outline on any layer, and its abstract
shows exactly what the layout has at each edge. The west, east and north
edges hold what section Block edges gives, with the grade's own signal pins
(223 west, 259 east and 180 north, on the same layers). Along the south edge,
only the macros and their own grid come closer than the first row:

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - Layer
     - What the grade has along the south edge
     - Nearest
     - Keep
     - Rule
   * - M1, M2, V1
     - VSS rail of the first row, with its V1 cuts
     - 0.261
     - 0
     - ``SPACING`` 0.018
   * - M3, V2, V3
     - via stacks from that rail to the M5 straps
     - 0.253
     - 0
     - M3 ``LEF58_CORNERSPACING`` 0.02, V2 ``SPACING`` 0.018, V3
       ``LEF58_SPACINGTABLE`` ``DEFAULT`` 0.034
   * - M5, V4
     - M5 straps of the south macros' grid, and their vias
     - 0.072
     - 0
     - M5 ``SPACINGTABLE`` 0.072, V4 ``LEF58_SPACINGTABLE`` ``DEFAULT``
       0.034
   * - M1 to M4
     - obstructions of four record and two state macros, no signal pins
     - 0.024
     - covered by the rows above
     -
   * - M7
     - ends of the M7 straps over the macros
     - 0.024
     - 0.026
     - ``LEF58_EOLKEEPOUT`` 0.05
   * - M8
     - nearest strap of the M8 mesh
     - 0.520
     - 0.480
     - ``SPACINGTABLE`` 1.0
   * - M9
     - ends of the 2 um straps, also pins of the abstract
     - 0.261
     - 0.739
     - ``SPACINGTABLE`` 1.0

Distances are in um from the edge, from release 2.0's final layout of run
signoff-1g-06922e3, which run clean-8c6c7ba rebuilt byte for byte, and the
clearance is taken as in section Block edges. Release 1.3 and release 2.2
have the same core inset and grid, and the abstract check of each prints its
own nearest shapes.

Hand-off views of the grade
---------------------------

``make views`` also writes the grade's views, into
``build/grade_1g/backend/views/`` (``make GRADE=1g views`` writes them alone).
They are the same files as for the 900 MHz part, from the grade's database
after its timing ECO. The abstract check runs with no edge fault listed, as
it does for every build. The timing views are written one corner a session
and hold the ``func`` mode at 1.000 ns.

Compact derivative
==================

Release 3.3 is the compact derivative of the 900 MHz part, for the chip's
smaller variant. It has the part's function, clocks at 900 MHz, port budgets,
resets, flow control, software settings, scan and SRAM models, and the same
pin names, sides and layers, so everything above holds for it except what
this section gives. It is a new layout in a smaller outline, with its own
clock tree and views (specification, section Compact derivative). The
figures of this section come from the layout of release 3.0, the derivative
built from release 1.1's sources (runs compact-fourth and
record-compact-2817a1a). Release 3.3's figures stand in the targets table of
the README, and its own pin positions, edges and spares in its views and in
the log of ``make GRADE=compact check-spares``.

Outline and pins
----------------

The outline is **223.744 by 335.616 um** (75,092.1 um2), long sides west and
east. Both figures are multiples of 0.256 um, so the reserved-track pattern
of section Routing over the block continues across abutting slices. The
south row of record macros spans y = 0.024 to 84.024 um, the spine 84.024 to
231.600 um, the north row 231.600 to 315.600 um and the north band 315.600 to
335.616 um.

The pins keep their sides and layers, 0.528 um apart, each range filled from
its south end. In the final DEF of run compact-fourth:

============  =====  =====  ======================================
Pins          Edge   Layer  Position (centre, um)
============  =====  =====  ======================================
``upd_*``,    west   M4     y = 86.268 to 207.180
``rel_*``
(223)
``exp_*``     east   M4     y = 86.268 to 222.492
(259)
north pins    north  M5     across the north edge, ``clk_core``
(180)                       within 1 um of x = 111.872
============  =====  =====  ======================================

``make GRADE=compact views`` writes the abstract with every pin's exact
shape.

Block edges of the derivative
-----------------------------

The derivative's core is one row above the south edge (y = 0.270 um) and
ends 0.276 um below the north edge, so no shape of its layout reaches past
the outline on any layer, and its abstract check passes with no fault
listed. The table gives the nearest shape of release 3.0's final layout to
each edge,
as the abstract check reads it from the routed DEF (run compact-fourth, log
of ``make GRADE=compact views``). It does not read the macros' and cells'
own layouts: the record macros on the west and east edges are flush with
them, and cells with their M1 and M2 pins may sit at the west edge. The clearance that a neighbour keeps is the rule of
section Block edges less the distance.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Nearest shape (um, layer, owner)
     - Clearance to keep
   * - West
     - M1, M2, M6, M8 supply and M4 signal pins at 0; M3 0.036, M5 0.048,
       M7 0.128 (VSS); M9 4.872 (VSS straps of the first pad column)
     - as section Block edges on M1 to M8; none on M9
   * - East
     - M4 pins and M6 VDD at 0; M1 0.022, M2 0.017, M3 0.022, M5 0.040,
       M7 0.096; M8 and M9 0.372 (VDD strap centred at 222.372 um)
     - M9 0.628 (``SPACINGTABLE`` 1.0); else as section Block edges
   * - South
     - M1, M2 0.261 (VSS rail); M3 0.253; M4 0.108; M5 0.072; M6 0.320;
       M7 0.024; M8 0.520 (VSS); M9 0.261
     - M7 0.026 (``LEF58_EOLKEEPOUT`` 0.05), M8 0.480, M9 0.739
   * - North
     - M5 pins at 0; M3 0.067, M4 0.072, M6 0.096, M7 0.085 (``clk_core``);
       M1, M2 0.267 (VDD rail); M8 1.096; M9 0.267
     - M9 0.733; none on M8; else as section Block edges

Power feed and bumps
--------------------

The feed follows the rules of section Power feed and IR drop, laid for the
new die: pad columns and rows 25 um apart from the die centre, VSS on the
middle column and row, 24 VDD bumps (4 columns by 6 rows) and 35 VSS bumps
(5 by 7). The nearest VSS bump to the origin is centred at (11.872, 17.808) um
and the nearest VDD bump at (36.872, 42.808) um. The feed points, twelve for
each bump, are listed in ``signoff/fex_compact.toml``. The first pad column
from each side edge is a VSS column, so the derivative has no VDD M9 strap
within 22 um of its west edge, and one VDD strap, centred at 222.372 um,
along its east edge.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Figure
     - Value
     - Run
   * - Static IR drop, VDD and VSS (estimate)
     - 0.94% and 0.82% (5.92 and 5.20 mV)
     - record-compact-2817a1a
   * - Block power, workload activity (estimate)
     - 131.6 mW, 120.2 mW of it in the SRAMs
     - record-compact-2817a1a

Clocks and timing views
-----------------------

The derivative's clock tree is its own. Balance the chip's clock to release
3.3's figures, not to those of the 900 MHz part. The figures below are
release 3.0's, with the latest arrival taken midway between early and late:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk_core`` mean arrival at the 507 port registers
     - 297.6 ps
     - 199.7 ps
     - sign-off clocks, record-compact-2817a1a
   * - ``clk_fabric`` mean arrival at the 76 port registers
     - 89.8 ps
     - 54.1 ps
     - sign-off clocks, record-compact-2817a1a
   * - ``clk_core`` latest arrival, midway between early and late
     - 322.1 ps
     - 218.7 ps
     - check-clock, compact-fourth
   * - ``clk_core`` skew, latest less earliest
     - 45.8 ps
     - 34.6 ps
     - check-clock, compact-fourth

``make views`` also writes the derivative's views, into
``build/grade_compact/backend/views/`` (``make GRADE=compact views`` writes
them alone): GDS, abstract, netlist, SPEF and Liberty for each of SS, TT and
FF, and SDC for ``func`` and ``shift``, from the database after its timing
ECO. The timing views are written one corner a session. The abstract check
and the plain SDC check pass on them (compact-fourth).

Spare cells
-----------

The base layers carry 56 spare modules for a later fix in metal alone. Each
module holds one each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` (the
multiplexer), ``ICGx1``, ``DFFHQNx1`` and ``DFFASRHQNx1``, all ``_ASAP7_75t_L``,
and a ``TIELOx1`` and a ``TIEHIx1``: 840 cells in all. Cells are named
``spare_mNNN_KIND`` (``spare_m000_inv`` to ``spare_m055_dffrs``), numbered
from south to north and west to east. Every input is tied: the set and reset
pins of ``DFFASRHQNx1`` to the module's tie-high net ``spare_mNNN_tie_high``,
and the other 31 inputs to its tie-low net ``spare_mNNN_tie_low``; every
output is open. The gates and tie cells are dont_touch, the flip-flops are
not. No spare is a scan flop or on a chain.

The modules stand on a lattice of 62 um pitch with rows 31 um apart, every
other row shifted by half a pitch, and the whole lattice shifted 38.75 um east
of the core centre; modules beside the macros fill the gaps. By region: 10 in
the south row's channels, 31 in the spine, 8 in the north row's channels and
7 in the north band, none in a channel mouth. Every placement site lies
within 33.94 um of Manhattan distance of a spare of each kind, centre to
centre. ``make GRADE=compact check-spares`` lists them by kind and region and
gives the farthest site from each kind; the DEF gives each cell's place.
