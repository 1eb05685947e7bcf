SRAM clock pins on the register tree
====================================

The 20 SRAM clock pins are detached before the tree is built and hung on the
register tree afterwards, so that the tree builder does not give them a tree of
their own. Three ways of hanging them were run on the same placement.

Nearest ungated leaf
--------------------

The first run connected each pin to the nearest leaf net that drives register
clock pins and has no clock gate above it. Almost every register in the bank
channels sits behind a clock gate, so the nearest ungated leaf of a south-row
macro was up to 160 um away::

   cts: u_bank_3.u_record.u_macro        on clknet_leaf_149_clk_core  161.2 um from its driver
   Clock clk_core
    740.19 source latency u_bank_3.u_state.u_macro/clk ^
   -239.05 target latency u_bank_3.u_wr_gate.u_icg/CLK ^

The run was stopped before timing repair. The same run showed an insertion
delay of 359 to 387 ps with LVT buffers and clusters of 24, so the tree was
moved to SLVT buffers up to BUFx24 with clusters of 30 (50 um). That gave 285
to 309 ps for the registers.

Buffer chain beside the macro
-----------------------------

The second run fed each pin from an ungated net within reach whose arrival
was not later than the registers, and added buffers beside the macro until the
pin came within 8 ps of the mean register latency (313 ps at the slow
corner). Long wires from shared leaf nets slowed the leaves and made the
arrivals drift after they were measured. Hold at the macro write data failed
by up to 175 ps, and hold repair stopped at its buffer cap::

   u_bank_2.u_record.u_macro/clk max 509.29 min 332.61
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 18945 buffers

Isolated branch
---------------

The third run puts a BUFx12f at the driver of the chosen net, so that the
branch to the macro loads the tree with one input pin, adds a second one
halfway when the branch is over 60 um, and only then adds the chain. The
macros now arrive with the registers.

===========================  ================  ===============  ===============
Figure (slow corner)         Nearest leaf      Chain            Isolated branch
===========================  ================  ===============  ===============
Register latency (ps)        359 to 387        285 to 309       285 to 309
Macro latency (ps)           up to 740         305 to 509       306 to 322
Hold buffers                 not run           18,945 (cap)     19,917
Worst hold after repair      not run           -119.0 ps        +5.3 ps
Worst setup after repair     not run           +11.8 ps         +51.6 ps
===========================  ================  ===============  ===============

The figures of the last column are from the run with the hold margin at 5 ps
and the buffer cap at 40%, which followed. About 8,000 of the hold buffers
end at scan inputs and 1,700 at SRAM inputs, because the flow leaves
``scan_en`` free so that shift paths are repaired too.

A test with the macros left on the net showed that the layout tool's own tree
put them at 238 to 273 ps against 227 to 288 ps for the registers, which would
also have passed. It was not taken, because the detached pins keep the tree
builder's choice out of the macro timing.
