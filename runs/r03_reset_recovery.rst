=========================================
R03 Reset recovery into the bank channels
=========================================

1 Run
=====

The first placement at PAGES = 64 (commit 5e2cb17 before its RTL change, flow
of commit 8dc477a) missed setup at the slow corner on reset recovery only.

.. code-block:: text

   Startpoint: u_core_reset.second_stage (clk_core)
   Endpoint:   u_bank_arbiter.g_bank[5].read_data[63] (recovery check)
     ... 24 repair buffers, the last three buf_1 at 1.1 ns each ...
     8.330   data arrival time
    -0.363   slack (VIOLATED)

2 Cause and fix
===============

The 512 bank data registers sit in the four channels beside the banks, held
there by placement regions, and the core reset had to reach all of them. The
registers carry a word only under ``read_valid_3``, which is reset, so their
own reset served nothing. It was removed in the RTL (commit 5e2cb17), and
their clock gate no longer opens during reset.
Table 1 gives the placed timing before and after the change.

.. table:: Table 1. Placed timing at the slow corner, before and after

   ===================================  ==========  =========
   Figure                               Before      After
   ===================================  ==========  =========
   Setup WNS (ns)                       -0.363      0.00
   Setup TNS (ns)                       -2.55       0.00
   Worst clk_core register path (ns)    +0.416      +1.013
   Logic cells                          38,136      37,999
   Starting utilization                 48.04%      48.23%
   ===================================  ==========  =========

The worst register path after the fix runs from the descriptor queue's read
data to the scheduler's ``next_desc`` register. Hold is not repaired before
the clock tree (fast corner -0.16 ns with ideal clocks).
