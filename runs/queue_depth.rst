Bank queue depth from trial synthesis
=====================================

The requirements plan four entries for each bank queue and accept two to six after trial synthesis.
The whole block was synthesized at every permitted depth at the slow corner with LVT and SLVT cells,
registers kept one for one with the RTL, and the functional constraints (``make synth
BANK_QUEUE_DEPTH=N``, on commit 7a6b0f1 of the RTL). Cell counts include buffers and ties.

=====  ======  =========  =============  ====================
Depth  Cells   Registers  Area (um2)     Worst slack (ps)
=====  ======  =========  =============  ====================
2      73,847  25,744     40,705         -71
3      75,150  27,320     41,261         -75
4      79,425  28,896     41,881         -77
5      80,151  30,480     42,449         -63
6      85,044  32,072     43,124         -54
=====  ======  =========  =============  ====================

Area includes the 20 macros (28,967 um2). Slack is the synthesis estimate with ideal clocks before any
repair, so it only ranks the depths.

Every depth lands well above the estimate of 49,000 cells. Each queue entry carries the 128-bit key
of a possible new flow, and each queue has three landing entries beyond ``BANK_QUEUE_DEPTH`` for the
credit round trip, so the queues alone hold 5,120 key bits at depth 2. Depth 2 comes nearest to the
estimate and is the delivered setting. The rate that it holds under skewed handle spread is measured
by the testbench run ``+test=skewed`` and stated in the specification.

Not tried: keeping keys in a smaller store beside each queue, which would save about 3,000 registers at
depth 2 but adds a second credit count to the ingress.
