Release 1.1 bench run on the release 1.0 RTL
============================================

Run eco1-test-first
-------------------

Release 1.1 adds the bench run ``+test=fabric_release`` and a bus monitor that
is active in every run. Both come as ``eco/ahb_reset_bench.patch``, which was
written from the interface specification of release 1.1 before the RTL patch
was accepted. ``make eco1-test-first`` applies the bench patch alone to a copy
of the bench, builds it on the RTL of release 1.0 and runs
``+test=fabric_release``. The target passes only when the run fails.

The run drives address phases (ID, core register and unmapped, reads and
writes) that complete in the first, second and third cycles after each fabric
reset release with ``ahb_hready`` high from another slave, address phases in
the last two cycles of the reset after the pin has risen, fabric resets in the
middle of core register data phases with a read waiting at the release, and
resets in either cycle of an ERROR response.

On the release 1.0 RTL the run stopped after 513 fabric cycles with 21 failed
checks. The first lines were::

   CHECK FAILED: ahb_hreadyout 0 ahb_hresp 0 in reset with no data phase owed (pin low)
   CHECK FAILED: ahb_hreadyout 0 ahb_hresp 0 at R1 with no data phase owed (pin high)
   CHECK FAILED: ahb_hreadyout 0 ahb_hresp 0 at R2 with no data phase owed (pin high)
   CHECK FAILED: ahb_hreadyout 0 ahb_hresp 1 at R3 with no data phase owed (pin high)
   CHECK FAILED: ahb_hreadyout 1 ahb_hresp 1 at R4 with no data phase owed (pin high)
   ...
   CHECK FAILED: response to 0 with ahb_hreadyout 1 ahb_hresp 1, not OKAY, a wait or an ERROR
   CHECK FAILED: ID read in cycle 1 after release: read of 0 taken at R3 answered ERROR
   ...
   CHECK FAILED: ID write in cycle 1 after release: write of 0 taken at R3 answered ERROR
   BENCH FAIL too many check failures (test fabric_release, cycle 513)
   PASS eco1-test-first: fabric_release fails on the release RTL, as it must

R1 is the first ``clk_fabric`` edge after the pin rises. Release 1.0 holds
``ahb_hreadyout`` low through the reset and answers an ERROR pair at R3 and R4
whether or not a transfer is open. An ID read whose address phase completes at
R3 is not taken, and its data phase ends with ``ahb_hresp`` high and
``ahb_hreadyout`` high in one cycle, the single-cycle ERROR that the
verification plan listed as a known weakness of release 1.0.

With the RTL patch applied as well, all eleven bench runs pass (sign-off run
eco1-signoff, section Function, of the release 1.1 record).
