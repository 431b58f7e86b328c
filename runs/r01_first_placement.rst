==============================
R01 First placement, PAGES 128
==============================

1 Run
=====

The full RTL at PAGES = 128 (commit 9234e7e) was synthesized and placed on the
designed floorplan by the flow of commit 8522410, through scan swap, global
placement, chain stitching and detailed placement. The core was 2213.28 x
1504.44 um, sized from the measured cell area to 48.2% starting utilization.

2 Result
========

The floorplan check passed at both stages, and the placed netlist was proved
equal to the RTL. Placed timing at the slow corner, with ideal clocks, scan
flops, clock gates, 5% derates and 0.26 ns uncertainty, is given in Table 1.

.. table:: Table 1. Placed timing, R01

   =========================================  ========
   Check                                      Slack ns
   =========================================  ========
   Setup, worst (reset recovery)              -0.062
   Setup, worst clk_core register path        +0.627
   Hold, slow corner (ideal clocks)           -0.27
   Hold, fast corner (ideal clocks)           -0.13
   =========================================  ========

Every setup miss was a recovery check from ``u_core_reset.second_stage`` to the
RESET_B pins of the bank data registers in the channels, behind some twenty
repair buffers. The worst register path runs from the descriptor queue's
B_DOUT to ``next_desc`` in the scheduler (SRAM access 5.56 ns). A first try
had buffered the bank read-data nets and missed by 0.58 ns on the SRAM read
path, so those nets are kept unbuffered and their registers are held in the
channels by a region.

3 Open after this run
=====================

The logic cell count, 46,342, was well above the estimate, which led to R02.
