===============================
R07 Sign-off of the base layout
===============================

1 Run
=====

The sign-off command ran on the routed base of commit d83c240 (RTL frozen at commit bcc6267,
testbench of commit bec472d), in modes ``func`` and ``shift`` at the slow, typical and fast corners,
with the supply fed at the points of ``signoff/feed_points.toml`` and ``--record``. The same layout
is rebuilt bit for bit from a clean tree by commit 5dc9a36.

2 Result
========

The run ended with ``SIGNOFF PASS cassowary_agg-base: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The lines below are taken from the command's output.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  coverage     3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  grid         7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed

Table 1 gives the main figures of the run.

.. table:: Table 1. Main figures, R07

   ====================================  ==========================
   Figure                                Value
   ====================================  ==========================
   Setup slack, func, slow / typ / fast  +0.962 / +2.334 / +3.099 ns
   Setup slack, shift, slow              +1.165 ns
   Hold slack, fast / typ / slow         +0.097 / +0.182 / +0.336 ns
   Clock latency (clk_core, slow)        1.847 ns
   Clock skew, port skew                 0.195 ns, 0.092 ns
   Clock slew at registers (typical)     61.7 ps
   Power on the workload                 50.4 mW (clock 12.7, macros 4.8)
   Static IR drop, worst rail            0.11% (1.27 mV)
   Mutants caught                        29 of 30, 17 of 20
   Line and branch coverage              99.6%, 99.1%
   Die, core, standard-cell area         3.158 mm2, 3.079 mm2, 892,470 um2
   Signal wire length                    3.716 m
   DRC markers (main and extra rules)    0
   ====================================  ==========================

3 Notes and what was not judged
===============================

The mutation survivors of this draw change nothing that reaches a port within the bench's reach: a
discard term of reads in flight that only a flush shorter than a read's wait would expose (4), the
reader counts' reset, which every page use overwrites (97), a read compare that adds idle bank-5 reads
(104), and a beat-index bit that is already 0 where the index saturates (106). On another draw
(``--seed 2``) the discard round robin of the buffer manager survived (107), because no run discards
several packets in a row on one link while the others are idle; that gap is listed as a weakness.

The equivalence and RTL checks compare with ``scan_en`` and ``test_mode`` at 0; the scan paths are
covered by the project's scan shift simulation. Crossings take ``rst_core_n`` and ``rst_ring_n`` in
mode ``shift`` on their written reason alone. Glitch power is left out of the power figure.
