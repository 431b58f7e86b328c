==============================================
R27 Speed grade, SRAM clocks ahead of the tree
==============================================

1 Run
=====

Run R27 took R26's placed database of ``135-strip`` and built the clock tree again with two changes,
on the working tree after commit e0734df:

* The tree may spend up to 0.6 ns of skew on data paths, where the release bounds all skew to
  0.15 ns (``LAYOUT_CTS_ARGS`` in ``tools/tools.mk``, which names the layout tool's options).
* The SRAM clock script adds no buffer and only reports how far each SRAM clock pin leads the
  registers on its pins (``SRAM_CLOCK_RULE = lead`` in ``flow/config_135.mk``).

A variant with the skew spent on data paths but all skew still bounded to 0.15 ns was run beside it.
These settings became commits 8025728 and c285030.

2 Results
=========

Table 1 compares the two trees with R26 at global route, on the layout tool's timer.

.. table:: Table 1. Clock trees at global route

   ==========================================  ============  ==============  ==============
   Figure                                      R26           Variant, skew   R27
                                                             within 0.15 ns
   ==========================================  ============  ==============  ==============
   Clock latency at the registers (ns)         1.66 to 1.77  1.66 to 1.77    1.26 to 1.80
   SRAM clock against its registers (ns)       trails        trails          leads by 0.19
                                               by 0.05       by 0.05         to 0.47
   Buffers on SRAM clock pins                  16            5               0
   SRAM hold delay cells, tree and route       464 + 637     337 + 442       85 + 286
   Setup slack (ns)                            -0.266        -0.060          +0.160
   Setup TNS (ns)                              -80.4         -1.49           0
   Hold slack (ns)                             +0.100        +0.101          +0.100
   Global-route overflow (tracks)              7             3               1
   Spread of the port registers' clock (ns)    0.145         n/a             0.092
   ==========================================  ============  ==============  ==============

In R27 the bank clocks lead their registers by 0.19 to 0.45 ns and the queue clocks by 0.44 to
0.47 ns. The tree spends the skew on the SRAM side of the reads: the registers on port paths stay
within 0.092 ns of each other, under the 0.5 ns that the ports allow. With all skew bounded to
0.15 ns the tree still trailed the SRAMs and the bank reads missed by 0.06 ns. The congestion map is
``images/r27_congestion.png``.

3 Decision
==========

The grade keeps R27's tree. The grant register to SRAM paths, which pay for the lead, had 4.3 ns
to spare in R26, and the lead also cut the SRAM hold delay cells from 1,101 to 371. Run R28 routes
and signs off the grade with these settings.

Not run in R27: detailed routing and sign-off.
